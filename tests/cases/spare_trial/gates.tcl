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

# address_q_5, inverted
wire $block spare_c000_nand2_0 A {net10571}
wire $block spare_c000_nand2_0 B {net10571}
wire $block spare_c000_nand2_0 Y trial_address_q_5_1

# CREDIT_LIMIT page, entries 0 to 7
wire $block spare_c000_and5_0 A {net23993}
wire $block spare_c000_and5_0 B {net23992}
wire $block spare_c000_and5_0 C {trial_address_q_5_1}
wire $block spare_c000_and5_0 D {net10569}
wire $block spare_c000_and5_0 E {net10564}
wire $block spare_c000_and5_0 Y trial_limit_page

# write, buffered
wire $block spare_c000_buf_0 A {_15947_}
wire $block spare_c000_buf_0 Y trial_write

# address_0_0, buffered
wire $block spare_c005_buf_0 A {net22684}
wire $block spare_c005_buf_0 Y trial_address_0_0

# address_1_0, buffered
wire $block spare_c003_buf_0 A {net10557}
wire $block spare_c003_buf_0 Y trial_address_1_0

# address_2_0, buffered
wire $block spare_c001_buf_0 A {net10561}
wire $block spare_c001_buf_0 Y trial_address_2_0

# write to CREDIT_LIMIT[0]
wire $block spare_c003_and5_0 A {trial_limit_page}
wire $block spare_c003_and5_0 E {trial_write}
wire $block spare_c003_and5_0 B {trial_address_0_0}
wire $block spare_c003_and5_0 C {trial_address_1_0}
wire $block spare_c003_and5_0 D {trial_address_2_0}
wire $block spare_c003_and5_0 Y trial_limit_write_0

# address_0_1, buffered
wire $block spare_c010_buf_0 A {net12858}
wire $block spare_c010_buf_0 Y trial_address_0_1

# write to CREDIT_LIMIT[1]
wire $block spare_c001_and5_0 A {trial_limit_page}
wire $block spare_c001_and5_0 E {trial_write}
wire $block spare_c001_and5_0 B {trial_address_0_1}
wire $block spare_c001_and5_0 C {trial_address_1_0}
wire $block spare_c001_and5_0 D {trial_address_2_0}
wire $block spare_c001_and5_0 Y trial_limit_write_1

# address_1_1, buffered
wire $block spare_c008_buf_0 A {net12855}
wire $block spare_c008_buf_0 Y trial_address_1_1

# write to CREDIT_LIMIT[2]
wire $block spare_c006_and5_0 A {trial_limit_page}
wire $block spare_c006_and5_0 E {trial_write}
wire $block spare_c006_and5_0 B {trial_address_0_0}
wire $block spare_c006_and5_0 C {trial_address_1_1}
wire $block spare_c006_and5_0 D {trial_address_2_0}
wire $block spare_c006_and5_0 Y trial_limit_write_2

# write to CREDIT_LIMIT[3]
wire $block spare_c008_and5_0 A {trial_limit_page}
wire $block spare_c008_and5_0 E {trial_write}
wire $block spare_c008_and5_0 B {trial_address_0_1}
wire $block spare_c008_and5_0 C {trial_address_1_1}
wire $block spare_c008_and5_0 D {trial_address_2_0}
wire $block spare_c008_and5_0 Y trial_limit_write_3

# address_2_1, buffered
wire $block spare_c006_buf_0 A {_11320_}
wire $block spare_c006_buf_0 Y trial_address_2_1

# write to CREDIT_LIMIT[4]
wire $block spare_c005_and5_0 A {trial_limit_page}
wire $block spare_c005_and5_0 E {trial_write}
wire $block spare_c005_and5_0 B {trial_address_0_0}
wire $block spare_c005_and5_0 C {trial_address_1_0}
wire $block spare_c005_and5_0 D {trial_address_2_1}
wire $block spare_c005_and5_0 Y trial_limit_write_4

# write to CREDIT_LIMIT[5]
wire $block spare_c004_and5_0 A {trial_limit_page}
wire $block spare_c004_and5_0 E {trial_write}
wire $block spare_c004_and5_0 B {trial_address_0_1}
wire $block spare_c004_and5_0 C {trial_address_1_0}
wire $block spare_c004_and5_0 D {trial_address_2_1}
wire $block spare_c004_and5_0 Y trial_limit_write_5

# write to CREDIT_LIMIT[6]
wire $block spare_c011_and5_0 A {trial_limit_page}
wire $block spare_c011_and5_0 E {trial_write}
wire $block spare_c011_and5_0 B {trial_address_0_0}
wire $block spare_c011_and5_0 C {trial_address_1_1}
wire $block spare_c011_and5_0 D {trial_address_2_1}
wire $block spare_c011_and5_0 Y trial_limit_write_6

# write to CREDIT_LIMIT[7]
wire $block spare_c013_and5_0 A {trial_limit_page}
wire $block spare_c013_and5_0 E {trial_write}
wire $block spare_c013_and5_0 B {trial_address_0_1}
wire $block spare_c013_and5_0 C {trial_address_1_1}
wire $block spare_c013_and5_0 D {trial_address_2_1}
wire $block spare_c013_and5_0 Y trial_limit_write_7

# refused write, ports 0 to 2
wire $block spare_c004_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c004_ao222_0 A2 {_11334_}
wire $block spare_c004_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c004_ao222_0 B2 {_11331_}
wire $block spare_c004_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c004_ao222_0 C2 {_10093_}
wire $block spare_c004_ao222_0 Y trial_refused_0

# refused write, ports 3 to 5
wire $block spare_c003_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c003_ao222_0 A2 {_10463_}
wire $block spare_c003_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c003_ao222_0 B2 {_09042_}
wire $block spare_c003_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c003_ao222_0 C2 {_08872_}
wire $block spare_c003_ao222_0 Y trial_refused_1

# refused write, ports 6 to 7
wire $block spare_c006_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c006_ao22_0 A2 {net12861}
wire $block spare_c006_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c006_ao22_0 B2 {_11329_}
wire $block spare_c006_ao22_0 Y trial_refused_2

# refused CREDIT_LIMIT write
wire $block spare_c006_or3_0 A {trial_refused_0}
wire $block spare_c006_or3_0 B {trial_refused_1}
wire $block spare_c006_or3_0 C {trial_refused_2}
wire $block spare_c006_or3_0 Y trial_refused

# limit_q_7_0, inverted
wire $block spare_c001_nand2_0 A {_01209_}
wire $block spare_c001_nand2_0 B {_01209_}
wire $block spare_c001_nand2_0 Y trial_limit_q_7_0_1

# CREDIT_LIMIT bit 0 of the written port, ports 0 to 2
wire $block spare_c001_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c001_ao222_0 A2 {_11510_}
wire $block spare_c001_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c001_ao222_0 B2 {_16040_}
wire $block spare_c001_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c001_ao222_0 C2 {_16039_}
wire $block spare_c001_ao222_0 Y trial_limit_0_0

# CREDIT_LIMIT bit 0 of the written port, ports 3 to 5
wire $block spare_c006_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c006_ao222_0 A2 {_16038_}
wire $block spare_c006_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c006_ao222_0 B2 {_15982_}
wire $block spare_c006_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c006_ao222_0 C2 {_16021_}
wire $block spare_c006_ao222_0 Y trial_limit_0_1

# CREDIT_LIMIT bit 0 of the written port, ports 6 to 7
wire $block spare_c001_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c001_ao22_0 A2 {_15980_}
wire $block spare_c001_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c001_ao22_0 B2 {trial_limit_q_7_0_1}
wire $block spare_c001_ao22_0 Y trial_limit_0_2

# CREDIT_LIMIT bit 0 of the written port
wire $block spare_c001_or3_0 A {trial_limit_0_0}
wire $block spare_c001_or3_0 B {trial_limit_0_1}
wire $block spare_c001_or3_0 C {trial_limit_0_2}
wire $block spare_c001_or3_0 Y trial_limit_0

# no refused write
wire $block spare_c006_nand2_0 A {trial_refused}
wire $block spare_c006_nand2_0 B {trial_refused}
wire $block spare_c006_nand2_0 Y trial_accepted

# byte 2 bit 0: CREDIT_LIMIT on a refused write, else data_q
wire $block spare_c003_ao22_0 A1 {trial_refused}
wire $block spare_c003_ao22_0 A2 {trial_limit_0}
wire $block spare_c003_ao22_0 B1 {trial_accepted}
wire $block spare_c003_ao22_0 B2 {net18605}
wire $block spare_c003_ao22_0 Y trial_byte2_data_0

# CREDIT_LIMIT bit 1 of the written port, ports 0 to 2
wire $block spare_c000_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c000_ao222_0 A2 {_11509_}
wire $block spare_c000_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c000_ao222_0 B2 {_16075_}
wire $block spare_c000_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c000_ao222_0 C2 {_16074_}
wire $block spare_c000_ao222_0 Y trial_limit_1_0

# CREDIT_LIMIT bit 1 of the written port, ports 3 to 5
wire $block spare_c008_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c008_ao222_0 A2 {_11344_}
wire $block spare_c008_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c008_ao222_0 B2 {_16048_}
wire $block spare_c008_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c008_ao222_0 C2 {_16049_}
wire $block spare_c008_ao222_0 Y trial_limit_1_1

# CREDIT_LIMIT bit 1 of the written port, ports 6 to 7
wire $block spare_c004_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c004_ao22_0 A2 {_16047_}
wire $block spare_c004_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c004_ao22_0 B2 {_16079_}
wire $block spare_c004_ao22_0 Y trial_limit_1_2

# CREDIT_LIMIT bit 1 of the written port
wire $block spare_c003_or3_0 A {trial_limit_1_0}
wire $block spare_c003_or3_0 B {trial_limit_1_1}
wire $block spare_c003_or3_0 C {trial_limit_1_2}
wire $block spare_c003_or3_0 Y trial_limit_1

# byte 2 bit 1: CREDIT_LIMIT on a refused write, else data_q
wire $block spare_c000_ao22_0 A1 {trial_refused}
wire $block spare_c000_ao22_0 A2 {trial_limit_1}
wire $block spare_c000_ao22_0 B1 {trial_accepted}
wire $block spare_c000_ao22_0 B2 {net18603}
wire $block spare_c000_ao22_0 Y trial_byte2_data_1

# limit_q_5_2, inverted
wire $block spare_c004_nand2_0 A {net10602}
wire $block spare_c004_nand2_0 B {net10602}
wire $block spare_c004_nand2_0 Y trial_limit_q_5_2_1

# CREDIT_LIMIT bit 2 of the written port, ports 0 to 2
wire $block spare_c005_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c005_ao222_0 A2 {_11508_}
wire $block spare_c005_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c005_ao222_0 B2 {_16092_}
wire $block spare_c005_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c005_ao222_0 C2 {_16089_}
wire $block spare_c005_ao222_0 Y trial_limit_2_0

# CREDIT_LIMIT bit 2 of the written port, ports 3 to 5
wire $block spare_c011_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c011_ao222_0 A2 {_16088_}
wire $block spare_c011_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c011_ao222_0 B2 {_14119_}
wire $block spare_c011_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c011_ao222_0 C2 {trial_limit_q_5_2_1}
wire $block spare_c011_ao222_0 Y trial_limit_2_1

# CREDIT_LIMIT bit 2 of the written port, ports 6 to 7
wire $block spare_c011_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c011_ao22_0 A2 {_16095_}
wire $block spare_c011_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c011_ao22_0 B2 {_16111_}
wire $block spare_c011_ao22_0 Y trial_limit_2_2

# CREDIT_LIMIT bit 2 of the written port
wire $block spare_c008_or3_0 A {trial_limit_2_0}
wire $block spare_c008_or3_0 B {trial_limit_2_1}
wire $block spare_c008_or3_0 C {trial_limit_2_2}
wire $block spare_c008_or3_0 Y trial_limit_2

# refused write out of reset
wire $block spare_c014_and2_0 A {trial_refused}
wire $block spare_c014_and2_0 B {_11274_}
wire $block spare_c014_and2_0 Y trial_refused_running

# no refused write out of reset
wire $block spare_c014_nand2_0 A {trial_refused}
wire $block spare_c014_nand2_0 B {_11274_}
wire $block spare_c014_nand2_0 Y trial_accepted_running

# byte 2 bit 2: CREDIT_LIMIT on a refused write, else data_q
wire $block spare_c008_ao22_0 A1 {trial_refused_running}
wire $block spare_c008_ao22_0 A2 {trial_limit_2}
wire $block spare_c008_ao22_0 B1 {trial_accepted_running}
wire $block spare_c008_ao22_0 B2 {_16110_}
wire $block spare_c008_ao22_0 Y trial_byte2_data_2

# limit_q_2_3, inverted
wire $block spare_c003_nand2_0 A {net17371}
wire $block spare_c003_nand2_0 B {net17371}
wire $block spare_c003_nand2_0 Y trial_limit_q_2_3_1

# CREDIT_LIMIT bit 3 of the written port, ports 0 to 2
wire $block spare_c002_ao222_0 A1 {trial_limit_write_0}
wire $block spare_c002_ao222_0 A2 {_11507_}
wire $block spare_c002_ao222_0 B1 {trial_limit_write_1}
wire $block spare_c002_ao222_0 B2 {_16122_}
wire $block spare_c002_ao222_0 C1 {trial_limit_write_2}
wire $block spare_c002_ao222_0 C2 {trial_limit_q_2_3_1}
wire $block spare_c002_ao222_0 Y trial_limit_3_0

# CREDIT_LIMIT bit 3 of the written port, ports 3 to 5
wire $block spare_c007_ao222_0 A1 {trial_limit_write_3}
wire $block spare_c007_ao222_0 A2 {_11358_}
wire $block spare_c007_ao222_0 B1 {trial_limit_write_4}
wire $block spare_c007_ao222_0 B2 {_16128_}
wire $block spare_c007_ao222_0 C1 {trial_limit_write_5}
wire $block spare_c007_ao222_0 C2 {_16126_}
wire $block spare_c007_ao222_0 Y trial_limit_3_1

# CREDIT_LIMIT bit 3 of the written port, ports 6 to 7
wire $block spare_c007_ao22_0 A1 {trial_limit_write_6}
wire $block spare_c007_ao22_0 A2 {_16125_}
wire $block spare_c007_ao22_0 B1 {trial_limit_write_7}
wire $block spare_c007_ao22_0 B2 {_16129_}
wire $block spare_c007_ao22_0 Y trial_limit_3_2

# CREDIT_LIMIT bit 3 of the written port
wire $block spare_c007_or3_0 A {trial_limit_3_0}
wire $block spare_c007_or3_0 B {trial_limit_3_1}
wire $block spare_c007_or3_0 C {trial_limit_3_2}
wire $block spare_c007_or3_0 Y trial_limit_3

# byte 2 bit 3: CREDIT_LIMIT on a refused write, else data_q
wire $block spare_c005_ao22_0 A1 {trial_refused_running}
wire $block spare_c005_ao22_0 A2 {trial_limit_3}
wire $block spare_c005_ao22_0 B1 {trial_accepted_running}
wire $block spare_c005_ao22_0 B2 {_16133_}
wire $block spare_c005_ao22_0 Y trial_byte2_data_3

# CREDIT_LIMIT[0] write not refused
wire $block spare_c008_nand2_0 A {trial_limit_write_0}
wire $block spare_c008_nand2_0 B {_11334_}
wire $block spare_c008_nand2_0 Y trial_limit_kept_0

# CREDIT_LIMIT[1] write not refused
wire $block spare_c002_nand2_0 A {trial_limit_write_1}
wire $block spare_c002_nand2_0 B {_11331_}
wire $block spare_c002_nand2_0 Y trial_limit_kept_1

# CREDIT_LIMIT[2] write not refused
wire $block spare_c007_nand2_0 A {trial_limit_write_2}
wire $block spare_c007_nand2_0 B {_10093_}
wire $block spare_c007_nand2_0 Y trial_limit_kept_2

# CREDIT_LIMIT[3] write not refused
wire $block spare_c005_nand2_0 A {trial_limit_write_3}
wire $block spare_c005_nand2_0 B {_10463_}
wire $block spare_c005_nand2_0 Y trial_limit_kept_3

# CREDIT_LIMIT[4] write not refused
wire $block spare_c013_nand2_0 A {trial_limit_write_4}
wire $block spare_c013_nand2_0 B {_09042_}
wire $block spare_c013_nand2_0 Y trial_limit_kept_4

# CREDIT_LIMIT[5] write not refused
wire $block spare_c011_nand2_0 A {trial_limit_write_5}
wire $block spare_c011_nand2_0 B {_08872_}
wire $block spare_c011_nand2_0 Y trial_limit_kept_5

# CREDIT_LIMIT[6] write not refused
wire $block spare_c010_nand2_0 A {trial_limit_write_6}
wire $block spare_c010_nand2_0 B {net12861}
wire $block spare_c010_nand2_0 Y trial_limit_kept_6

# CREDIT_LIMIT[7] write not refused
wire $block spare_c016_nand2_0 A {trial_limit_write_7}
wire $block spare_c016_nand2_0 B {_11329_}
wire $block spare_c016_nand2_0 Y trial_limit_kept_7

# ============================================================================
# Base inputs moved to the patch
# ============================================================================

wire $block {_44974_} A3 {trial_refused}
wire $block {_45038_} B3 {trial_byte2_data_0}
wire $block {_45081_} B3 {trial_byte2_data_1}
wire $block {_45140_} B {trial_byte2_data_2}
wire $block {_45163_} A3 {trial_byte2_data_3}
wire $block {_44996_} C {spare_c000_low}
wire $block {_45880_} C {trial_limit_kept_0}
wire $block {_45870_} C {trial_limit_kept_1}
wire $block {remap20674} A {trial_limit_kept_2}
wire $block {_40369_} C {trial_limit_kept_3}
wire $block {remap22979} A {trial_limit_kept_4}
wire $block {_45837_} C {trial_limit_kept_5}
wire $block {remap22982} A {trial_limit_kept_6}
wire $block {_45817_} C {trial_limit_kept_7}
