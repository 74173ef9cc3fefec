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

# CREDIT_LIMIT[0] held unless written while disabled
wire $block spare_g000_oai_0 A1 {_16221_}
wire $block spare_g000_oai_0 A2 {_16221_}
wire $block spare_g000_oai_0 B {_01201_}
wire $block spare_g000_oai_0 Y eco_limit_hold_0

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

# CREDIT_LIMIT[2] held unless written while disabled
wire $block spare_g001_nand_1 A {_13736_}
wire $block spare_g001_nand_1 B {_01203_}
wire $block spare_g001_nand_1 Y eco_limit_hold_2

# CREDIT_LIMIT[2] written
wire $block spare_g001_inv_0 A {eco_limit_hold_2}
wire $block spare_g001_inv_0 Y eco_limit_write_2

# CREDIT_LIMIT[3] held unless written while disabled
wire $block spare_g001_nand_0 A {_16190_}
wire $block spare_g001_nand_0 B {_01204_}
wire $block spare_g001_nand_0 Y eco_limit_hold_3

# CREDIT_LIMIT[3] written
wire $block spare_g000_inv_1 A {eco_limit_hold_3}
wire $block spare_g000_inv_1 Y eco_limit_write_3

# CREDIT_LIMIT[4] held unless written while disabled
wire $block spare_g058_nand_1 A {_16177_}
wire $block spare_g058_nand_1 B {_01205_}
wire $block spare_g058_nand_1 Y eco_limit_hold_4

# CREDIT_LIMIT[4] written
wire $block spare_g058_inv_0 A {eco_limit_hold_4}
wire $block spare_g058_inv_0 Y eco_limit_write_4

# CREDIT_LIMIT[5] held unless written while disabled
wire $block spare_g058_nand_0 A {_16165_}
wire $block spare_g058_nand_0 B {_01206_}
wire $block spare_g058_nand_0 Y eco_limit_hold_5

# CREDIT_LIMIT[5] written
wire $block spare_g058_inv_1 A {eco_limit_hold_5}
wire $block spare_g058_inv_1 Y eco_limit_write_5

# CREDIT_LIMIT[6] decode term, inverted, unless disabled
wire $block spare_g000_nand_1 A {_15038_}
wire $block spare_g000_nand_1 B {_01207_}
wire $block spare_g000_nand_1 Y eco_limit_term_n_6

# CREDIT_LIMIT[6] decode term while disabled
wire $block spare_g007_inv_0 A {eco_limit_term_n_6}
wire $block spare_g007_inv_0 Y eco_limit_term_6

# CREDIT_LIMIT[7] decode term, inverted, unless disabled
wire $block spare_g000_nand_0 A {_15045_}
wire $block spare_g000_nand_0 B {_01208_}
wire $block spare_g000_nand_0 Y eco_limit_term_n_7

# CREDIT_LIMIT[7] decode term while disabled
wire $block spare_g007_inv_1 A {eco_limit_term_n_7}
wire $block spare_g007_inv_1 Y eco_limit_term_7

# PORT_ENABLE of the addressed port, inverted, level 0, address bit 0 set
wire $block spare_g057_oai_0 A1 {_08577_}
wire $block spare_g057_oai_0 A2 {_08577_}
wire $block spare_g057_oai_0 B {net10546}
wire $block spare_g057_oai_0 Y eco_disabled_0_0_high

# PORT_ENABLE of the addressed port, inverted, level 0, address bit 0 clear
wire $block spare_g057_nand_1 A {_00921_}
wire $block spare_g057_nand_1 B {_01201_}
wire $block spare_g057_nand_1 Y eco_disabled_0_0_low

# PORT_ENABLE of the addressed port, inverted, level 0
wire $block spare_g057_nand_0 A {eco_disabled_0_0_high}
wire $block spare_g057_nand_0 B {eco_disabled_0_0_low}
wire $block spare_g057_nand_0 Y eco_disabled_0_0

# PORT_ENABLE of the addressed port, inverted, level 0, address bit 0 set
wire $block spare_g006_nand_0 A {_08577_}
wire $block spare_g006_nand_0 B {_01204_}
wire $block spare_g006_nand_0 Y eco_disabled_0_1_high

# PORT_ENABLE of the addressed port, inverted, level 0, address bit 0 clear
wire $block spare_g006_nand_1 A {_00921_}
wire $block spare_g006_nand_1 B {_01203_}
wire $block spare_g006_nand_1 Y eco_disabled_0_1_low

# PORT_ENABLE of the addressed port, inverted, level 0
wire $block spare_g006_oai_0 A1 {eco_disabled_0_1_high}
wire $block spare_g006_oai_0 A2 {eco_disabled_0_1_high}
wire $block spare_g006_oai_0 B {eco_disabled_0_1_low}
wire $block spare_g006_oai_0 Y eco_disabled_0_1

# PORT_ENABLE of the addressed port, inverted, level 0, address bit 0 set
wire $block spare_g058_oai_0 A1 {_08577_}
wire $block spare_g058_oai_0 A2 {_08577_}
wire $block spare_g058_oai_0 B {_01206_}
wire $block spare_g058_oai_0 Y eco_disabled_0_2_high

# PORT_ENABLE of the addressed port, inverted, level 0, address bit 0 clear
wire $block spare_g007_nand_0 A {_00921_}
wire $block spare_g007_nand_0 B {_01205_}
wire $block spare_g007_nand_0 Y eco_disabled_0_2_low

# PORT_ENABLE of the addressed port, inverted, level 0
wire $block spare_g002_nand_0 A {eco_disabled_0_2_high}
wire $block spare_g002_nand_0 B {eco_disabled_0_2_low}
wire $block spare_g002_nand_0 Y eco_disabled_0_2

# PORT_ENABLE of the addressed port, inverted, level 0, address bit 0 set
wire $block spare_g002_nand_1 A {_08577_}
wire $block spare_g002_nand_1 B {_01208_}
wire $block spare_g002_nand_1 Y eco_disabled_0_3_high

# PORT_ENABLE of the addressed port, inverted, level 0, address bit 0 clear
wire $block spare_g012_nand_0 A {_00921_}
wire $block spare_g012_nand_0 B {_01207_}
wire $block spare_g012_nand_0 Y eco_disabled_0_3_low

# PORT_ENABLE of the addressed port, inverted, level 0
wire $block spare_g007_nand_1 A {eco_disabled_0_3_high}
wire $block spare_g007_nand_1 B {eco_disabled_0_3_low}
wire $block spare_g007_nand_1 Y eco_disabled_0_3

# PORT_ENABLE of the addressed port, inverted, level 1, address bit 1 set
wire $block spare_g000_nor_0 A {_00922_}
wire $block spare_g000_nor_0 B {eco_disabled_0_1}
wire $block spare_g000_nor_0 Y eco_disabled_1_0_high

# PORT_ENABLE of the addressed port, inverted, level 1, address bit 1 clear
wire $block spare_g000_aoi_0 A1 {_08578_}
wire $block spare_g000_aoi_0 A2 {_08578_}
wire $block spare_g000_aoi_0 B {eco_disabled_0_0}
wire $block spare_g000_aoi_0 Y eco_disabled_1_0_low

# PORT_ENABLE of the addressed port, inverted, level 1
wire $block spare_g000_nor_1 A {eco_disabled_1_0_high}
wire $block spare_g000_nor_1 B {eco_disabled_1_0_low}
wire $block spare_g000_nor_1 Y eco_disabled_1_0

# PORT_ENABLE of the addressed port, inverted, level 1, address bit 1 set
wire $block spare_g001_nor_0 A {_00922_}
wire $block spare_g001_nor_0 B {eco_disabled_0_3}
wire $block spare_g001_nor_0 Y eco_disabled_1_1_high

# PORT_ENABLE of the addressed port, inverted, level 1, address bit 1 clear
wire $block spare_g001_nor_1 A {_08578_}
wire $block spare_g001_nor_1 B {eco_disabled_0_2}
wire $block spare_g001_nor_1 Y eco_disabled_1_1_low

# PORT_ENABLE of the addressed port, inverted, level 1
wire $block spare_g001_aoi_0 A1 {eco_disabled_1_1_high}
wire $block spare_g001_aoi_0 A2 {eco_disabled_1_1_high}
wire $block spare_g001_aoi_0 B {eco_disabled_1_1_low}
wire $block spare_g001_aoi_0 Y eco_disabled_1_1

# PORT_ENABLE of the addressed port, inverted, level 2, address bit 2 set
wire $block spare_g007_oai_0 A1 {_08579_}
wire $block spare_g007_oai_0 A2 {_08579_}
wire $block spare_g007_oai_0 B {eco_disabled_1_1}
wire $block spare_g007_oai_0 Y eco_disabled_2_0_high

# PORT_ENABLE of the addressed port, inverted, level 2, address bit 2 clear
wire $block spare_g012_nand_1 A {_00923_}
wire $block spare_g012_nand_1 B {eco_disabled_1_0}
wire $block spare_g012_nand_1 Y eco_disabled_2_0_low

# PORT_ENABLE of the addressed port, inverted, level 2
wire $block spare_g012_oai_0 A1 {eco_disabled_2_0_high}
wire $block spare_g012_oai_0 A2 {eco_disabled_2_0_high}
wire $block spare_g012_oai_0 B {eco_disabled_2_0_low}
wire $block spare_g012_oai_0 Y eco_disabled_2_0

# CREDIT_LIMIT page, entries 0 to 7, inverted
wire $block spare_g002_oai_0 A1 {_15010_}
wire $block spare_g002_oai_0 A2 {_15010_}
wire $block spare_g002_oai_0 B {_00924_}
wire $block spare_g002_oai_0 Y eco_limit_page_n

# access to an enabled port's CREDIT_LIMIT
wire $block spare_g006_nor_1 A {eco_disabled_2_0}
wire $block spare_g006_nor_1 B {eco_limit_page_n}
wire $block spare_g006_nor_1 Y eco_refused

# byte 2 shows the written value
wire $block spare_g007_nor_0 A {_06171_}
wire $block spare_g007_nor_0 B {eco_refused}
wire $block spare_g007_nor_0 Y eco_value_write

# write out of reset, inverted
wire $block spare_g056_oai_0 A1 {_15002_}
wire $block spare_g056_oai_0 A2 {_15002_}
wire $block spare_g056_oai_0 B {net16017}
wire $block spare_g056_oai_0 Y eco_write_running_n

# write access out of reset
wire $block spare_g057_aoi_0 A1 {eco_write_running_n}
wire $block spare_g057_aoi_0 A2 {eco_write_running_n}
wire $block spare_g057_aoi_0 B {_06162_}
wire $block spare_g057_aoi_0 Y eco_write_access

# refused write access, inverted
wire $block spare_g008_nand_0 A {eco_refused}
wire $block spare_g008_nand_0 B {eco_write_access}
wire $block spare_g008_nand_0 Y eco_refusal_n

# refused write access
wire $block spare_g006_inv_1 A {eco_refusal_n}
wire $block spare_g006_inv_1 Y eco_refusal

# refused write access, buffered
wire $block spare_g056_buf_1 A {eco_refusal}
wire $block spare_g056_buf_1 Y eco_refusal_1

# refused write access, buffered
wire $block spare_g055_buf_0 A {eco_refusal_1}
wire $block spare_g055_buf_0 Y eco_refusal_2

# refused write access, buffered
wire $block spare_g054_buf_1 A {eco_refusal_2}
wire $block spare_g054_buf_1 Y eco_refusal_3

# refused write access, buffered
wire $block spare_g053_buf_1 A {eco_refusal_3}
wire $block spare_g053_buf_1 Y eco_refusal_4

# bit 5 of byte 1, inverted
wire $block spare_g053_nor_0 A {_15008_}
wire $block spare_g053_nor_0 B {eco_refusal_4}
wire $block spare_g053_nor_0 Y eco_refused_bit_n

# bit 5 of byte 1
wire $block spare_g053_inv_1 A {eco_refused_bit_n}
wire $block spare_g053_inv_1 Y eco_refused_bit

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
wire $block {_43967_} A eco_value_write
wire $block {_44004_} B eco_value_write
wire $block {_44476_} C eco_value_write
wire $block {u_ctrl.u_config.response_byte_q[1][5]$_DFFE_PP_} D eco_refused_bit
