# ----------------------------------------------------------------------------
# gates.tcl
# Credit-limit refusal on the cluster's spares
# ----------------------------------------------------------------------------

# Written by tests/cases/spare_trial/gate_patch.py from the base netlist and DEF.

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

# CREDIT_LIMIT page, entries 0 to 7
wire $block spare_c000_and5_0 A {_00928_}
wire $block spare_c000_and5_0 B {_00927_}
wire $block spare_c000_and5_0 C {net25905}
wire $block spare_c000_and5_0 D {net10569}
wire $block spare_c000_and5_0 E {_00924_}
wire $block spare_c000_and5_0 Y trial_limit_page

# limit_page, buffered
wire $block spare_c004_buf_0 A {trial_limit_page}
wire $block spare_c004_buf_0 Y trial_limit_page_0

# limit_page, buffered
wire $block spare_c007_buf_0 A {trial_limit_page}
wire $block spare_c007_buf_0 Y trial_limit_page_1

# write out of reset
wire $block spare_c007_nor2_0 A {_06171_}
wire $block spare_c007_nor2_0 B {net16149}
wire $block spare_c007_nor2_0 Y trial_write_running

# write, buffered
wire $block spare_c011_buf_0 A {trial_write_running}
wire $block spare_c011_buf_0 Y trial_write_0

# write, buffered
wire $block spare_c014_buf_0 A {trial_write_running}
wire $block spare_c014_buf_0 Y trial_write_1

# address_0_0, buffered
wire $block spare_c000_buf_0 A {net22802}
wire $block spare_c000_buf_0 Y trial_address_0_0

# address_0_1, buffered
wire $block spare_c001_buf_0 A {net12858}
wire $block spare_c001_buf_0 Y trial_address_0_1

# address_1_0, buffered
wire $block spare_c008_buf_0 A {net10557}
wire $block spare_c008_buf_0 Y trial_address_1_0

# address_1_1, buffered
wire $block spare_c005_buf_0 A {net12856}
wire $block spare_c005_buf_0 Y trial_address_1_1

# address_2_0, buffered
wire $block spare_c002_buf_0 A {net10561}
wire $block spare_c002_buf_0 Y trial_address_2_0

# address_q_2, inverted
wire $block spare_c000_nand2_0 A {net10561}
wire $block spare_c000_nand2_0 B {net10561}
wire $block spare_c000_nand2_0 Y trial_address_q_2_1

# write to CREDIT_LIMIT[0]
wire $block spare_c004_and5_0 A {trial_limit_page_0}
wire $block spare_c004_and5_0 E {trial_write_0}
wire $block spare_c004_and5_0 B {trial_address_0_0}
wire $block spare_c004_and5_0 C {trial_address_1_0}
wire $block spare_c004_and5_0 D {trial_address_2_0}
wire $block spare_c004_and5_0 Y trial_limit_write_0

# write to CREDIT_LIMIT[1]
wire $block spare_c008_and5_0 A {trial_limit_page_0}
wire $block spare_c008_and5_0 E {trial_write_0}
wire $block spare_c008_and5_0 B {trial_address_0_1}
wire $block spare_c008_and5_0 C {trial_address_1_0}
wire $block spare_c008_and5_0 D {trial_address_2_0}
wire $block spare_c008_and5_0 Y trial_limit_write_1

# write to CREDIT_LIMIT[2]
wire $block spare_c011_and5_0 A {trial_limit_page_0}
wire $block spare_c011_and5_0 E {trial_write_0}
wire $block spare_c011_and5_0 B {trial_address_0_0}
wire $block spare_c011_and5_0 C {trial_address_1_1}
wire $block spare_c011_and5_0 D {trial_address_2_0}
wire $block spare_c011_and5_0 Y trial_limit_write_2

# write to CREDIT_LIMIT[3]
wire $block spare_c007_and5_0 A {trial_limit_page_0}
wire $block spare_c007_and5_0 E {trial_write_0}
wire $block spare_c007_and5_0 B {trial_address_0_1}
wire $block spare_c007_and5_0 C {trial_address_1_1}
wire $block spare_c007_and5_0 D {trial_address_2_0}
wire $block spare_c007_and5_0 Y trial_limit_write_3

# write to CREDIT_LIMIT[4]
wire $block spare_c014_and5_0 A {trial_limit_page_1}
wire $block spare_c014_and5_0 E {trial_write_1}
wire $block spare_c014_and5_0 B {trial_address_0_0}
wire $block spare_c014_and5_0 C {trial_address_1_0}
wire $block spare_c014_and5_0 D {trial_address_q_2_1}
wire $block spare_c014_and5_0 Y trial_limit_write_4

# write to CREDIT_LIMIT[5]
wire $block spare_c015_and5_0 A {trial_limit_page_1}
wire $block spare_c015_and5_0 E {trial_write_1}
wire $block spare_c015_and5_0 B {trial_address_0_1}
wire $block spare_c015_and5_0 C {trial_address_1_0}
wire $block spare_c015_and5_0 D {trial_address_q_2_1}
wire $block spare_c015_and5_0 Y trial_limit_write_5

# write to CREDIT_LIMIT[6]
wire $block spare_c001_and5_0 A {trial_limit_page_1}
wire $block spare_c001_and5_0 E {trial_write_1}
wire $block spare_c001_and5_0 B {trial_address_0_0}
wire $block spare_c001_and5_0 C {trial_address_1_1}
wire $block spare_c001_and5_0 D {trial_address_q_2_1}
wire $block spare_c001_and5_0 Y trial_limit_write_6

# write to CREDIT_LIMIT[7]
wire $block spare_c005_and5_0 A {trial_limit_page_1}
wire $block spare_c005_and5_0 E {trial_write_1}
wire $block spare_c005_and5_0 B {trial_address_0_1}
wire $block spare_c005_and5_0 C {trial_address_1_1}
wire $block spare_c005_and5_0 D {trial_address_q_2_1}
wire $block spare_c005_and5_0 Y trial_limit_write_7

# port_enable_q_2, inverted
wire $block spare_c016_nand2_0 A {net10589}
wire $block spare_c016_nand2_0 B {net10589}
wire $block spare_c016_nand2_0 Y trial_port_enable_q_2_1

# refused write, ports 0 to 2
wire $block spare_c008_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c008_ao222_0 A2 {_11334_}
wire $block spare_c008_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c008_ao222_0 B2 {_11331_}
wire $block spare_c008_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c008_ao222_0 C2 {trial_port_enable_q_2_1}
wire $block spare_c008_ao222_0 Y trial_refused_0

# refused write, ports 3 to 5
wire $block spare_c011_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c011_ao222_0 A2 {_10463_}
wire $block spare_c011_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c011_ao222_0 B2 {_09042_}
wire $block spare_c011_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c011_ao222_0 C2 {_08872_}
wire $block spare_c011_ao222_0 Y trial_refused_1

# refused write, ports 6 to 7
wire $block spare_c004_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c004_ao22_0 A2 {_11325_}
wire $block spare_c004_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c004_ao22_0 B2 {_11329_}
wire $block spare_c004_ao22_0 Y trial_refused_2

# refused CREDIT_LIMIT write
wire $block spare_c004_or3_0 A {trial_refused_0}
wire $block spare_c004_or3_0 B {trial_refused_1}
wire $block spare_c004_or3_0 C {trial_refused_2}
wire $block spare_c004_or3_0 Y trial_refused

# refused CREDIT_LIMIT write, bits 2 and 3
wire $block spare_c007_or3_0 A {trial_refused_0}
wire $block spare_c007_or3_0 B {trial_refused_1}
wire $block spare_c007_or3_0 C {trial_refused_2}
wire $block spare_c007_or3_0 Y trial_refused_high

# no refused write
wire $block spare_c007_nand2_0 A {trial_refused}
wire $block spare_c007_nand2_0 B {trial_refused}
wire $block spare_c007_nand2_0 Y trial_accepted

# CREDIT_LIMIT bit 0 of the written port, ports 0 to 2
wire $block spare_c004_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c004_ao222_0 A2 {_01237_}
wire $block spare_c004_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c004_ao222_0 B2 {_01233_}
wire $block spare_c004_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c004_ao222_0 C2 {_01229_}
wire $block spare_c004_ao222_0 Y trial_limit_0_0

# CREDIT_LIMIT bit 0 of the written port, ports 3 to 5
wire $block spare_c007_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c007_ao222_0 A2 {_01225_}
wire $block spare_c007_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c007_ao222_0 B2 {_01221_}
wire $block spare_c007_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c007_ao222_0 C2 {_01217_}
wire $block spare_c007_ao222_0 Y trial_limit_0_1

# CREDIT_LIMIT bit 0 of the written port, ports 6 to 7
wire $block spare_c008_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c008_ao22_0 A2 {_01213_}
wire $block spare_c008_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c008_ao22_0 B2 {_01209_}
wire $block spare_c008_ao22_0 Y trial_limit_0_2

# CREDIT_LIMIT bit 0 of the written port
wire $block spare_c004_nor3_0 A {trial_limit_0_0}
wire $block spare_c004_nor3_0 B {trial_limit_0_1}
wire $block spare_c004_nor3_0 C {trial_limit_0_2}
wire $block spare_c004_nor3_0 Y trial_limit_0

# byte 2 bit 0: CREDIT_LIMIT on a refused write, else the base's
wire $block spare_c007_ao22_0 A1 {trial_refused}
wire $block spare_c007_ao22_0 A2 {trial_limit_0}
wire $block spare_c007_ao22_0 B1 {trial_accepted}
wire $block spare_c007_ao22_0 B2 {_16019_}
wire $block spare_c007_ao22_0 Y trial_byte2_data_0

# CREDIT_LIMIT bit 1 of the written port, ports 0 to 2
wire $block spare_c001_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c001_ao222_0 A2 {_01238_}
wire $block spare_c001_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c001_ao222_0 B2 {_01234_}
wire $block spare_c001_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c001_ao222_0 C2 {_01230_}
wire $block spare_c001_ao222_0 Y trial_limit_1_0

# CREDIT_LIMIT bit 1 of the written port, ports 3 to 5
wire $block spare_c014_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c014_ao222_0 A2 {_01226_}
wire $block spare_c014_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c014_ao222_0 B2 {_01222_}
wire $block spare_c014_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c014_ao222_0 C2 {_01218_}
wire $block spare_c014_ao222_0 Y trial_limit_1_1

# CREDIT_LIMIT bit 1 of the written port, ports 6 to 7
wire $block spare_c011_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c011_ao22_0 A2 {_01214_}
wire $block spare_c011_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c011_ao22_0 B2 {net17370}
wire $block spare_c011_ao22_0 Y trial_limit_1_2

# CREDIT_LIMIT bit 1 of the written port
wire $block spare_c007_nor3_0 A {trial_limit_1_0}
wire $block spare_c007_nor3_0 B {trial_limit_1_1}
wire $block spare_c007_nor3_0 C {trial_limit_1_2}
wire $block spare_c007_nor3_0 Y trial_limit_1

# byte 2 bit 1: CREDIT_LIMIT on a refused write, else the base's
wire $block spare_c000_ao22_0 A1 {trial_refused}
wire $block spare_c000_ao22_0 A2 {trial_limit_1}
wire $block spare_c000_ao22_0 B1 {trial_accepted}
wire $block spare_c000_ao22_0 B2 {_16081_}
wire $block spare_c000_ao22_0 Y trial_byte2_data_1

# CREDIT_LIMIT bit 2 of the written port, ports 0 to 2
wire $block spare_c000_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c000_ao222_0 A2 {_01239_}
wire $block spare_c000_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c000_ao222_0 B2 {net10607}
wire $block spare_c000_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c000_ao222_0 C2 {_01231_}
wire $block spare_c000_ao222_0 Y trial_limit_2_0

# CREDIT_LIMIT bit 2 of the written port, ports 3 to 5
wire $block spare_c015_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c015_ao222_0 A2 {net10605}
wire $block spare_c015_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c015_ao222_0 B2 {net10603}
wire $block spare_c015_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c015_ao222_0 C2 {net10602}
wire $block spare_c015_ao222_0 Y trial_limit_2_1

# CREDIT_LIMIT bit 2 of the written port, ports 6 to 7
wire $block spare_c001_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c001_ao22_0 A2 {net10601}
wire $block spare_c001_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c001_ao22_0 B2 {net10600}
wire $block spare_c001_ao22_0 Y trial_limit_2_2

# CREDIT_LIMIT bit 2 of the written port
wire $block spare_c000_nor3_0 A {trial_limit_2_0}
wire $block spare_c000_nor3_0 B {trial_limit_2_1}
wire $block spare_c000_nor3_0 C {trial_limit_2_2}
wire $block spare_c000_nor3_0 Y trial_limit_2

# byte 2 bit 2: CREDIT_LIMIT on a refused write, else the base's
wire $block spare_c014_ao22_0 A1 {trial_refused_high}
wire $block spare_c014_ao22_0 A2 {trial_limit_2}
wire $block spare_c014_ao22_0 B1 {trial_accepted}
wire $block spare_c014_ao22_0 B2 {_16119_}
wire $block spare_c014_ao22_0 Y trial_byte2_data_2

# CREDIT_LIMIT bit 3 of the written port, ports 0 to 2
wire $block spare_c005_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c005_ao222_0 A2 {_01240_}
wire $block spare_c005_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c005_ao222_0 B2 {net18904}
wire $block spare_c005_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c005_ao222_0 C2 {net17371}
wire $block spare_c005_ao222_0 Y trial_limit_3_0

# CREDIT_LIMIT bit 3 of the written port, ports 3 to 5
wire $block spare_c012_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c012_ao222_0 A2 {net10606}
wire $block spare_c012_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c012_ao222_0 B2 {net10604}
wire $block spare_c012_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c012_ao222_0 C2 {_01220_}
wire $block spare_c012_ao222_0 Y trial_limit_3_1

# CREDIT_LIMIT bit 3 of the written port, ports 6 to 7
wire $block spare_c015_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c015_ao22_0 A2 {net18903}
wire $block spare_c015_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c015_ao22_0 B2 {_01212_}
wire $block spare_c015_ao22_0 Y trial_limit_3_2

# CREDIT_LIMIT bit 3 of the written port
wire $block spare_c008_nor3_0 A {trial_limit_3_0}
wire $block spare_c008_nor3_0 B {trial_limit_3_1}
wire $block spare_c008_nor3_0 C {trial_limit_3_2}
wire $block spare_c008_nor3_0 Y trial_limit_3

# byte 2 bit 3: CREDIT_LIMIT on a refused write, else the base's
wire $block spare_c005_ao22_0 A1 {trial_refused_high}
wire $block spare_c005_ao22_0 A2 {trial_limit_3}
wire $block spare_c005_ao22_0 B1 {trial_accepted}
wire $block spare_c005_ao22_0 B2 {_16143_}
wire $block spare_c005_ao22_0 Y trial_byte2_data_3

# ============================================================================
# Base inputs moved to the patch
# ============================================================================

wire $block {_44974_} A3 {trial_refused}
wire $block {_45067_} C2 {trial_byte2_data_0}
wire $block {_45103_} A1 {trial_byte2_data_1}
wire $block {_45141_} A1 {trial_byte2_data_2}
wire $block {_45165_} A1 {trial_byte2_data_3}
wire $block {_44996_} C {spare_c007_low}
