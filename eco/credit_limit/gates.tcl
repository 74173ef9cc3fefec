# ----------------------------------------------------------------------------
# gates.tcl
# Credit-limit protection on spare cells
# ----------------------------------------------------------------------------

# Written by eco/credit_limit/gate_patch.py from the base netlist and DEF.

set block [ord::get_db_block]

proc pin_of {block inst_name pin} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "gates: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "gates: no pin $inst_name/$pin" }
    return $iterm
}

proc net_of {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc wire {block inst_name pin net_name} {
    set iterm [pin_of $block $inst_name $pin]
    $iterm disconnect
    $iterm connect [net_of $block $net_name]
}

# ============================================================================
# Spare gates
# ============================================================================

# PORT_ENABLE[0], complement, buffered for the change
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_cell_eco_enable_n_0]
$inst setLocation 300672 17550
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_enable_n_0 A {_01201_}
wire $block eco_cell_eco_enable_n_0 Y eco_enable_n_0

# CREDIT_LIMIT[0] held unless written while disabled
wire $block spare_g001_nand_0 A {_16221_}
wire $block spare_g001_nand_0 B {eco_enable_n_0}
wire $block spare_g001_nand_0 Y eco_limit_hold_0

# CREDIT_LIMIT[0] written
wire $block spare_g000_inv_0 A {eco_limit_hold_0}
wire $block spare_g000_inv_0 Y eco_limit_write_0

# CREDIT_LIMIT[1] held unless written while disabled
wire $block spare_g001_oai_0 A1 {_16210_}
wire $block spare_g001_oai_0 A2 {_16210_}
wire $block spare_g001_oai_0 B {net10546}
wire $block spare_g001_oai_0 Y eco_limit_hold_1

# CREDIT_LIMIT[1] written
wire $block spare_g001_inv_1 A {eco_limit_hold_1}
wire $block spare_g001_inv_1 Y eco_limit_write_1

# PORT_ENABLE[2], complement, buffered for the change
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_cell_eco_enable_n_2]
$inst setLocation 303804 17280
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_enable_n_2 A {_01203_}
wire $block eco_cell_eco_enable_n_2 Y eco_enable_n_2

# CREDIT_LIMIT[2] held unless written while disabled
wire $block spare_g001_nand_1 A {_13736_}
wire $block spare_g001_nand_1 B {eco_enable_n_2}
wire $block spare_g001_nand_1 Y eco_limit_hold_2

# CREDIT_LIMIT[2] written
wire $block spare_g001_inv_0 A {eco_limit_hold_2}
wire $block spare_g001_inv_0 Y eco_limit_write_2

# PORT_ENABLE[3], complement, buffered for the change
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_cell_eco_enable_n_3]
$inst setLocation 305640 17820
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_enable_n_3 A {_01204_}
wire $block eco_cell_eco_enable_n_3 Y eco_enable_n_3

# CREDIT_LIMIT[3] held unless written while disabled
wire $block spare_g002_nand_0 A {_16190_}
wire $block spare_g002_nand_0 B {eco_enable_n_3}
wire $block spare_g002_nand_0 Y eco_limit_hold_3

# CREDIT_LIMIT[3] written
wire $block spare_g058_inv_1 A {eco_limit_hold_3}
wire $block spare_g058_inv_1 Y eco_limit_write_3

# PORT_ENABLE[4], complement, buffered for the change
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_cell_eco_enable_n_4]
$inst setLocation 302778 15660
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_enable_n_4 A {_01205_}
wire $block eco_cell_eco_enable_n_4 Y eco_enable_n_4

# CREDIT_LIMIT[4] held unless written while disabled
wire $block spare_g002_nand_1 A {_16177_}
wire $block spare_g002_nand_1 B {eco_enable_n_4}
wire $block spare_g002_nand_1 Y eco_limit_hold_4

# CREDIT_LIMIT[4] written
wire $block spare_g002_inv_0 A {eco_limit_hold_4}
wire $block spare_g002_inv_0 Y eco_limit_write_4

# PORT_ENABLE[5], complement, buffered for the change
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_cell_eco_enable_n_5]
$inst setLocation 300564 15930
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_enable_n_5 A {_01206_}
wire $block eco_cell_eco_enable_n_5 Y eco_enable_n_5

# CREDIT_LIMIT[5] held unless written while disabled
wire $block spare_g058_nand_1 A {_16165_}
wire $block spare_g058_nand_1 B {eco_enable_n_5}
wire $block spare_g058_nand_1 Y eco_limit_hold_5

# CREDIT_LIMIT[5] written
wire $block spare_g058_inv_0 A {eco_limit_hold_5}
wire $block spare_g058_inv_0 Y eco_limit_write_5

# PORT_ENABLE[6], complement, buffered for the change
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_cell_eco_enable_n_6]
$inst setLocation 307410 18360
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_enable_n_6 A {_01207_}
wire $block eco_cell_eco_enable_n_6 Y eco_enable_n_6

# CREDIT_LIMIT[6] decode term, inverted, unless disabled
wire $block spare_g007_oai_0 A1 {_15038_}
wire $block spare_g007_oai_0 A2 {_15038_}
wire $block spare_g007_oai_0 B {eco_enable_n_6}
wire $block spare_g007_oai_0 Y eco_limit_term_n_6

# CREDIT_LIMIT[6] decode term while disabled
wire $block spare_g007_inv_0 A {eco_limit_term_n_6}
wire $block spare_g007_inv_0 Y eco_limit_term_6

# PORT_ENABLE[7], complement, buffered for the change
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_cell_eco_enable_n_7]
$inst setLocation 299034 17820
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_enable_n_7 A {_01208_}
wire $block eco_cell_eco_enable_n_7 Y eco_enable_n_7

# CREDIT_LIMIT[7] decode term, inverted, unless disabled
wire $block spare_g007_nand_0 A {_15045_}
wire $block spare_g007_nand_0 B {eco_enable_n_7}
wire $block spare_g007_nand_0 Y eco_limit_term_n_7

# CREDIT_LIMIT[7] decode term while disabled
wire $block spare_g007_inv_1 A {eco_limit_term_n_7}
wire $block spare_g007_inv_1 Y eco_limit_term_7

# address bit 2, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] eco_cell_eco_address_2_0]
$inst setLocation 281907 9720
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_address_2_0 A {_08579_}
wire $block eco_cell_eco_address_2_0 Y eco_address_2_0

# address bits 2 to 0 equal 0, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OR3x2_ASAP7_75t_L] eco_cell_eco_address_n_0]
$inst setLocation 283806 9675
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_address_n_0 A {_08577_}
wire $block eco_cell_eco_address_n_0 B {_08578_}
wire $block eco_cell_eco_address_n_0 C {_08579_}
wire $block eco_cell_eco_address_n_0 Y eco_address_n_0

# address bits 2 to 0 equal 1, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OR3x2_ASAP7_75t_L] eco_cell_eco_address_n_1]
$inst setLocation 285342 9675
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_address_n_1 A {net10518}
wire $block eco_cell_eco_address_n_1 B {_08578_}
wire $block eco_cell_eco_address_n_1 C {_08579_}
wire $block eco_cell_eco_address_n_1 Y eco_address_n_1

# address bits 2 to 0 equal 2, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OR3x2_ASAP7_75t_L] eco_cell_eco_address_n_2]
$inst setLocation 279645 9495
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_address_n_2 A {_08577_}
wire $block eco_cell_eco_address_n_2 B {net10519}
wire $block eco_cell_eco_address_n_2 C {_08579_}
wire $block eco_cell_eco_address_n_2 Y eco_address_n_2

# address bits 2 to 0 equal 3, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OR3x2_ASAP7_75t_L] eco_cell_eco_address_n_3]
$inst setLocation 287181 9495
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_address_n_3 A {net10518}
wire $block eco_cell_eco_address_n_3 B {net10519}
wire $block eco_cell_eco_address_n_3 C {_08579_}
wire $block eco_cell_eco_address_n_3 Y eco_address_n_3

# address bits 2 to 0 equal 4, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OR3x2_ASAP7_75t_L] eco_cell_eco_address_n_4]
$inst setLocation 289694 9675
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_address_n_4 A {_08577_}
wire $block eco_cell_eco_address_n_4 B {_08578_}
wire $block eco_cell_eco_address_n_4 C {eco_address_2_0}
wire $block eco_cell_eco_address_n_4 Y eco_address_n_4

# address bits 2 to 0 equal 5, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OR3x2_ASAP7_75t_L] eco_cell_eco_address_n_5]
$inst setLocation 277730 9675
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_address_n_5 A {net10518}
wire $block eco_cell_eco_address_n_5 B {_08578_}
wire $block eco_cell_eco_address_n_5 C {eco_address_2_0}
wire $block eco_cell_eco_address_n_5 Y eco_address_n_5

# address bits 2 to 0 equal 6, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OR3x2_ASAP7_75t_L] eco_cell_eco_address_n_6]
$inst setLocation 275032 9495
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_address_n_6 A {_08577_}
wire $block eco_cell_eco_address_n_6 B {net10519}
wire $block eco_cell_eco_address_n_6 C {eco_address_2_0}
wire $block eco_cell_eco_address_n_6 Y eco_address_n_6

# address bits 2 to 0 equal 7, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OR3x2_ASAP7_75t_L] eco_cell_eco_address_n_7]
$inst setLocation 291568 9495
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_address_n_7 A {net10518}
wire $block eco_cell_eco_address_n_7 B {net10519}
wire $block eco_cell_eco_address_n_7 C {eco_address_2_0}
wire $block eco_cell_eco_address_n_7 Y eco_address_n_7

# PORT_ENABLE of the addressed port, ports 0 to 2, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_addressed_enable_low_0]
$inst setLocation 294984 14979
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_addressed_enable_low_0 A1 {eco_address_n_0}
wire $block eco_cell_eco_addressed_enable_low_0 A2 {eco_enable_n_0}
wire $block eco_cell_eco_addressed_enable_low_0 B1 {eco_address_n_1}
wire $block eco_cell_eco_addressed_enable_low_0 B2 {net10546}
wire $block eco_cell_eco_addressed_enable_low_0 C1 {eco_address_n_2}
wire $block eco_cell_eco_addressed_enable_low_0 C2 {eco_enable_n_2}
wire $block eco_cell_eco_addressed_enable_low_0 Y eco_addressed_enable_low_0

# PORT_ENABLE of the addressed port, ports 3 to 5, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_addressed_enable_low_1]
$inst setLocation 296952 14185
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_addressed_enable_low_1 A1 {eco_address_n_3}
wire $block eco_cell_eco_addressed_enable_low_1 A2 {eco_enable_n_3}
wire $block eco_cell_eco_addressed_enable_low_1 B1 {eco_address_n_4}
wire $block eco_cell_eco_addressed_enable_low_1 B2 {eco_enable_n_4}
wire $block eco_cell_eco_addressed_enable_low_1 C1 {eco_address_n_5}
wire $block eco_cell_eco_addressed_enable_low_1 C2 {eco_enable_n_5}
wire $block eco_cell_eco_addressed_enable_low_1 Y eco_addressed_enable_low_1

# PORT_ENABLE of the addressed port, ports 6 to 7, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_L] eco_cell_eco_addressed_enable_low_2]
$inst setLocation 298581 15225
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_addressed_enable_low_2 A1 {eco_address_n_6}
wire $block eco_cell_eco_addressed_enable_low_2 A2 {eco_enable_n_6}
wire $block eco_cell_eco_addressed_enable_low_2 B1 {eco_address_n_7}
wire $block eco_cell_eco_addressed_enable_low_2 B2 {eco_enable_n_7}
wire $block eco_cell_eco_addressed_enable_low_2 Y eco_addressed_enable_low_2

# PORT_ENABLE of the addressed port
set inst [odb::dbInst_create $block [[ord::get_db] findMaster NAND3x1_ASAP7_75t_L] eco_cell_eco_addressed_enable]
$inst setLocation 292339 14796
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_addressed_enable A {eco_addressed_enable_low_0}
wire $block eco_cell_eco_addressed_enable B {eco_addressed_enable_low_1}
wire $block eco_cell_eco_addressed_enable C {eco_addressed_enable_low_2}
wire $block eco_cell_eco_addressed_enable Y eco_addressed_enable

# CREDIT_LIMIT write to an enabled port
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AND4x2_ASAP7_75t_L] eco_cell_eco_refused]
$inst setLocation 290286 11596
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_refused A {eco_addressed_enable}
wire $block eco_cell_eco_refused B {_08586_}
wire $block eco_cell_eco_refused C {_15010_}
wire $block eco_cell_eco_refused D {net10520}
wire $block eco_cell_eco_refused Y eco_refused

# CREDIT_LIMIT write to an enabled port, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster NAND4xp75_ASAP7_75t_L] eco_cell_eco_refused_n]
$inst setLocation 291786 11596
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_refused_n A {eco_addressed_enable}
wire $block eco_cell_eco_refused_n B {_08586_}
wire $block eco_cell_eco_refused_n C {_15010_}
wire $block eco_cell_eco_refused_n D {net10520}
wire $block eco_cell_eco_refused_n Y eco_refused_n

# CREDIT_LIMIT write to an enabled port out of reset
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AND5x2_ASAP7_75t_L] eco_cell_eco_refused_far]
$inst setLocation 293286 11596
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_refused_far A {eco_addressed_enable}
wire $block eco_cell_eco_refused_far B {_08586_}
wire $block eco_cell_eco_refused_far C {_15010_}
wire $block eco_cell_eco_refused_far D {net10520}
wire $block eco_cell_eco_refused_far E {net16017}
wire $block eco_cell_eco_refused_far Y eco_refused_far

# CREDIT_LIMIT bit 0 of the written port, ports 0 to 2, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_limit_0_low_0]
$inst setLocation 287526 11018
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_0_low_0 A1 {eco_address_n_0}
wire $block eco_cell_eco_limit_0_low_0 A2 {_01237_}
wire $block eco_cell_eco_limit_0_low_0 B1 {eco_address_n_1}
wire $block eco_cell_eco_limit_0_low_0 B2 {_01233_}
wire $block eco_cell_eco_limit_0_low_0 C1 {eco_address_n_2}
wire $block eco_cell_eco_limit_0_low_0 C2 {_01229_}
wire $block eco_cell_eco_limit_0_low_0 Y eco_limit_0_low_0

# CREDIT_LIMIT bit 0 of the written port, ports 3 to 5, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_limit_0_low_1]
$inst setLocation 293316 8452
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_0_low_1 A1 {eco_address_n_3}
wire $block eco_cell_eco_limit_0_low_1 A2 {_01225_}
wire $block eco_cell_eco_limit_0_low_1 B1 {eco_address_n_4}
wire $block eco_cell_eco_limit_0_low_1 B2 {_01221_}
wire $block eco_cell_eco_limit_0_low_1 C1 {eco_address_n_5}
wire $block eco_cell_eco_limit_0_low_1 C2 {_01217_}
wire $block eco_cell_eco_limit_0_low_1 Y eco_limit_0_low_1

# CREDIT_LIMIT bit 0 of the written port, ports 6 to 7, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_L] eco_cell_eco_limit_0_low_2]
$inst setLocation 304406 15682
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_0_low_2 A1 {eco_address_n_6}
wire $block eco_cell_eco_limit_0_low_2 A2 {_01213_}
wire $block eco_cell_eco_limit_0_low_2 B1 {eco_address_n_7}
wire $block eco_cell_eco_limit_0_low_2 B2 {_01209_}
wire $block eco_cell_eco_limit_0_low_2 Y eco_limit_0_low_2

# CREDIT_LIMIT bit 0 of the written port, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AND3x2_ASAP7_75t_L] eco_cell_eco_limit_0_n]
$inst setLocation 295083 11717
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_0_n A {eco_limit_0_low_0}
wire $block eco_cell_eco_limit_0_n B {eco_limit_0_low_1}
wire $block eco_cell_eco_limit_0_n C {eco_limit_0_low_2}
wire $block eco_cell_eco_limit_0_n Y eco_limit_0_n

# byte 2 bit 0: the unchanged value of a refused write, else data_q
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_L] eco_cell_eco_byte2_data_0]
$inst setLocation 297214 12642
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_byte2_data_0 A1 {eco_refused}
wire $block eco_cell_eco_byte2_data_0 A2 {eco_limit_0_n}
wire $block eco_cell_eco_byte2_data_0 B1 {eco_refused_n}
wire $block eco_cell_eco_byte2_data_0 B2 {net19270}
wire $block eco_cell_eco_byte2_data_0 Y eco_byte2_data_0

# CREDIT_LIMIT bit 1 of the written port, ports 0 to 2, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_limit_1_low_0]
$inst setLocation 285174 11422
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_1_low_0 A1 {eco_address_n_0}
wire $block eco_cell_eco_limit_1_low_0 A2 {_01238_}
wire $block eco_cell_eco_limit_1_low_0 B1 {eco_address_n_1}
wire $block eco_cell_eco_limit_1_low_0 B2 {_01234_}
wire $block eco_cell_eco_limit_1_low_0 C1 {eco_address_n_2}
wire $block eco_cell_eco_limit_1_low_0 C2 {_01230_}
wire $block eco_cell_eco_limit_1_low_0 Y eco_limit_1_low_0

# CREDIT_LIMIT bit 1 of the written port, ports 3 to 5, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_limit_1_low_1]
$inst setLocation 296100 8722
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_1_low_1 A1 {eco_address_n_3}
wire $block eco_cell_eco_limit_1_low_1 A2 {_01226_}
wire $block eco_cell_eco_limit_1_low_1 B1 {eco_address_n_4}
wire $block eco_cell_eco_limit_1_low_1 B2 {_01222_}
wire $block eco_cell_eco_limit_1_low_1 C1 {eco_address_n_5}
wire $block eco_cell_eco_limit_1_low_1 C2 {_01218_}
wire $block eco_cell_eco_limit_1_low_1 Y eco_limit_1_low_1

# CREDIT_LIMIT bit 1 of the written port, ports 6 to 7, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_L] eco_cell_eco_limit_1_low_2]
$inst setLocation 307378 15345
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_1_low_2 A1 {eco_address_n_6}
wire $block eco_cell_eco_limit_1_low_2 A2 {_01214_}
wire $block eco_cell_eco_limit_1_low_2 B1 {eco_address_n_7}
wire $block eco_cell_eco_limit_1_low_2 B2 {_01210_}
wire $block eco_cell_eco_limit_1_low_2 Y eco_limit_1_low_2

# CREDIT_LIMIT bit 1 of the written port, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AND3x2_ASAP7_75t_L] eco_cell_eco_limit_1_n]
$inst setLocation 299217 11830
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_1_n A {eco_limit_1_low_0}
wire $block eco_cell_eco_limit_1_n B {eco_limit_1_low_1}
wire $block eco_cell_eco_limit_1_n C {eco_limit_1_low_2}
wire $block eco_cell_eco_limit_1_n Y eco_limit_1_n

# byte 2 bit 1: the unchanged value of a refused write, else data_q
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_L] eco_cell_eco_byte2_data_1]
$inst setLocation 301288 12738
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_byte2_data_1 A1 {eco_refused}
wire $block eco_cell_eco_byte2_data_1 A2 {eco_limit_1_n}
wire $block eco_cell_eco_byte2_data_1 B1 {eco_refused_n}
wire $block eco_cell_eco_byte2_data_1 B2 {net18311}
wire $block eco_cell_eco_byte2_data_1 Y eco_byte2_data_1

# CREDIT_LIMIT write to an enabled port out of reset, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] eco_cell_eco_refused_running_n]
$inst setLocation 303786 11596
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_refused_running_n A {eco_refused_far}
wire $block eco_cell_eco_refused_running_n Y eco_refused_running_n

# CREDIT_LIMIT bit 2 of the written port, ports 0 to 2, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_limit_2_low_0]
$inst setLocation 280134 11062
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_2_low_0 A1 {eco_address_n_0}
wire $block eco_cell_eco_limit_2_low_0 A2 {_01239_}
wire $block eco_cell_eco_limit_2_low_0 B1 {eco_address_n_1}
wire $block eco_cell_eco_limit_2_low_0 B2 {_01235_}
wire $block eco_cell_eco_limit_2_low_0 C1 {eco_address_n_2}
wire $block eco_cell_eco_limit_2_low_0 C2 {_01231_}
wire $block eco_cell_eco_limit_2_low_0 Y eco_limit_2_low_0

# CREDIT_LIMIT bit 2 of the written port, ports 3 to 5, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_limit_2_low_1]
$inst setLocation 299037 8408
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_2_low_1 A1 {eco_address_n_3}
wire $block eco_cell_eco_limit_2_low_1 A2 {_01227_}
wire $block eco_cell_eco_limit_2_low_1 B1 {eco_address_n_4}
wire $block eco_cell_eco_limit_2_low_1 B2 {_01223_}
wire $block eco_cell_eco_limit_2_low_1 C1 {eco_address_n_5}
wire $block eco_cell_eco_limit_2_low_1 C2 {_01219_}
wire $block eco_cell_eco_limit_2_low_1 Y eco_limit_2_low_1

# CREDIT_LIMIT bit 2 of the written port, ports 6 to 7, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_L] eco_cell_eco_limit_2_low_2]
$inst setLocation 310082 14805
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_2_low_2 A1 {eco_address_n_6}
wire $block eco_cell_eco_limit_2_low_2 A2 {_01215_}
wire $block eco_cell_eco_limit_2_low_2 B1 {eco_address_n_7}
wire $block eco_cell_eco_limit_2_low_2 B2 {_01211_}
wire $block eco_cell_eco_limit_2_low_2 Y eco_limit_2_low_2

# CREDIT_LIMIT bit 2 of the written port, inverted
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AND3x2_ASAP7_75t_L] eco_cell_eco_limit_2_n]
$inst setLocation 305418 11425
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_2_n A {eco_limit_2_low_0}
wire $block eco_cell_eco_limit_2_n B {eco_limit_2_low_1}
wire $block eco_cell_eco_limit_2_n C {eco_limit_2_low_2}
wire $block eco_cell_eco_limit_2_n Y eco_limit_2_n

# byte 2 bit 2: the unchanged value of a refused write, else data_q
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_L] eco_cell_eco_byte2_data_2]
$inst setLocation 308128 12772
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_byte2_data_2 A1 {eco_refused_far}
wire $block eco_cell_eco_byte2_data_2 A2 {eco_limit_2_n}
wire $block eco_cell_eco_byte2_data_2 B1 {eco_refused_running_n}
wire $block eco_cell_eco_byte2_data_2 B2 {_15456_}
wire $block eco_cell_eco_byte2_data_2 Y eco_byte2_data_2

# CREDIT_LIMIT bit 3 of the written port, ports 0 to 2, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_limit_3_low_0]
$inst setLocation 283084 11332
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_3_low_0 A1 {eco_address_n_0}
wire $block eco_cell_eco_limit_3_low_0 A2 {_01240_}
wire $block eco_cell_eco_limit_3_low_0 B1 {eco_address_n_1}
wire $block eco_cell_eco_limit_3_low_0 B2 {_01236_}
wire $block eco_cell_eco_limit_3_low_0 C1 {eco_address_n_2}
wire $block eco_cell_eco_limit_3_low_0 C2 {_01232_}
wire $block eco_cell_eco_limit_3_low_0 Y eco_limit_3_low_0

# CREDIT_LIMIT bit 3 of the written port, ports 3 to 5, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA222x2_ASAP7_75t_L] eco_cell_eco_limit_3_low_1]
$inst setLocation 302019 8228
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_3_low_1 A1 {eco_address_n_3}
wire $block eco_cell_eco_limit_3_low_1 A2 {_01228_}
wire $block eco_cell_eco_limit_3_low_1 B1 {eco_address_n_4}
wire $block eco_cell_eco_limit_3_low_1 B2 {_01224_}
wire $block eco_cell_eco_limit_3_low_1 C1 {eco_address_n_5}
wire $block eco_cell_eco_limit_3_low_1 C2 {_01220_}
wire $block eco_cell_eco_limit_3_low_1 Y eco_limit_3_low_1

# CREDIT_LIMIT bit 3 of the written port, ports 6 to 7, complement
set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_L] eco_cell_eco_limit_3_low_2]
$inst setLocation 312974 15142
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_3_low_2 A1 {eco_address_n_6}
wire $block eco_cell_eco_limit_3_low_2 A2 {_01216_}
wire $block eco_cell_eco_limit_3_low_2 B1 {eco_address_n_7}
wire $block eco_cell_eco_limit_3_low_2 B2 {_01212_}
wire $block eco_cell_eco_limit_3_low_2 Y eco_limit_3_low_2

# CREDIT_LIMIT bit 3 of the written port
set inst [odb::dbInst_create $block [[ord::get_db] findMaster NAND3x1_ASAP7_75t_L] eco_cell_eco_limit_3]
$inst setLocation 309859 11567
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_limit_3 A {eco_limit_3_low_0}
wire $block eco_cell_eco_limit_3 B {eco_limit_3_low_1}
wire $block eco_cell_eco_limit_3 C {eco_limit_3_low_2}
wire $block eco_cell_eco_limit_3 Y eco_limit_3

# byte 2 bit 3: the unchanged value of a refused write, else data_q
set inst [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_L] eco_cell_eco_byte2_data_3]
$inst setLocation 311990 12132
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_byte2_data_3 A1 {eco_refused}
wire $block eco_cell_eco_byte2_data_3 A2 {eco_limit_3}
wire $block eco_cell_eco_byte2_data_3 B1 {eco_refused_n}
wire $block eco_cell_eco_byte2_data_3 B2 {net12768}
wire $block eco_cell_eco_byte2_data_3 Y eco_byte2_data_3

# refused write, buffered along the band
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] eco_cell_eco_refusal_1]
$inst setLocation 240596 9081
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_refusal_1 A {eco_refused_far}
wire $block eco_cell_eco_refusal_1 Y eco_refusal_1

# refused write, buffered along the band
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] eco_cell_eco_refusal_2]
$inst setLocation 187906 6565
$inst setPlacementStatus PLACED
wire $block eco_cell_eco_refusal_2 A {eco_refusal_1}
wire $block eco_cell_eco_refusal_2 Y eco_refusal_2

# bit 5 of byte 1, inverted
wire $block spare_g052_aoi_0 A1 {_15008_}
wire $block spare_g052_aoi_0 A2 {_15008_}
wire $block spare_g052_aoi_0 B {eco_refusal_2}
wire $block spare_g052_aoi_0 Y eco_refused_bit_n

# bit 5 of byte 1
wire $block spare_g052_inv_0 A {eco_refused_bit_n}
wire $block spare_g052_inv_0 Y eco_refused_bit

# ============================================================================
# Base inputs moved to the patch
# ============================================================================

wire $block {_45168_} A1 eco_limit_hold_0
wire $block {_45168_} B2 eco_limit_write_0
wire $block {_45171_} A1 eco_limit_hold_0
wire $block {_45171_} B2 eco_limit_write_0
wire $block {_45174_} A1 eco_limit_hold_0
wire $block {_45174_} B2 eco_limit_write_0
wire $block {_45177_} A1 eco_limit_hold_0
wire $block {_45177_} B2 eco_limit_write_0
wire $block {_45157_} A1 eco_limit_hold_1
wire $block {_45157_} B2 eco_limit_write_1
wire $block {_45159_} A1 eco_limit_hold_1
wire $block {_45159_} B2 eco_limit_write_1
wire $block {_45161_} A1 eco_limit_hold_1
wire $block {_45161_} B2 eco_limit_write_1
wire $block {_45163_} A1 eco_limit_hold_1
wire $block {_45163_} B2 eco_limit_write_1
wire $block {_42683_} A1 eco_limit_hold_2
wire $block {_42683_} B2 eco_limit_write_2
wire $block {_45149_} A1 eco_limit_hold_2
wire $block {_45149_} B2 eco_limit_write_2
wire $block {_45151_} A1 eco_limit_hold_2
wire $block {_45151_} B2 eco_limit_write_2
wire $block {_45153_} A1 eco_limit_hold_2
wire $block {_45153_} B2 eco_limit_write_2
wire $block {_45137_} A1 eco_limit_hold_3
wire $block {_45137_} B2 eco_limit_write_3
wire $block {_45140_} A1 eco_limit_hold_3
wire $block {_45140_} B2 eco_limit_write_3
wire $block {_45143_} A1 eco_limit_hold_3
wire $block {_45143_} B2 eco_limit_write_3
wire $block {_45146_} A1 eco_limit_hold_3
wire $block {_45146_} B2 eco_limit_write_3
wire $block {_45124_} A1 eco_limit_hold_4
wire $block {_45124_} B2 eco_limit_write_4
wire $block {_45127_} A1 eco_limit_hold_4
wire $block {_45127_} B2 eco_limit_write_4
wire $block {_45130_} A1 eco_limit_hold_4
wire $block {_45130_} B2 eco_limit_write_4
wire $block {_45132_} A1 eco_limit_hold_4
wire $block {_45132_} B2 eco_limit_write_4
wire $block {_45113_} A1 eco_limit_hold_5
wire $block {_45113_} B2 eco_limit_write_5
wire $block {_45115_} A1 eco_limit_hold_5
wire $block {_45115_} B1 eco_limit_write_5
wire $block {_45117_} A1 eco_limit_hold_5
wire $block {_45117_} B2 eco_limit_write_5
wire $block {_45119_} A1 eco_limit_hold_5
wire $block {_45119_} B1 eco_limit_write_5
wire $block {_45101_} A eco_limit_term_6
wire $block {_45091_} C eco_limit_term_7
wire $block {_44006_} C eco_byte2_data_0
wire $block {_44381_} C eco_byte2_data_1
wire $block {_44433_} A eco_byte2_data_2
wire $block {_44472_} C eco_byte2_data_3
wire $block {u_ctrl.u_config.response_byte_q[1][5]$_DFFE_PP_} D eco_refused_bit
