{
 "registers": {
  "u_bank_core_reset_sync.stage3$_DFF_P_": "spare_1_sdfhx1_core_clk_1"
 },
 "edits": [
  ["connect", "u_bank_core_reset_sync.stage1$_DFF_PN0_", "D", "_02966_"],
  ["free", "spare_1_invx2_2"],
  ["connect", "spare_1_invx2_2", "A", "_02867_"],
  ["connect", "spare_1_invx2_2", "Y", "eco3_stage2"],
  ["connect", "spare_1_sdfhx1_core_clk_1", "D", "eco3_stage2"],
  ["free", "spare_1_nor2xp33_1"],
  ["connect", "spare_1_nor2xp33_1", "A", "spare_1_sdfhx1_core_clk_1_qn"],
  ["connect", "spare_1_nor2xp33_1", "B", "_02867_"],
  ["connect", "spare_1_nor2xp33_1", "Y", "eco3_released"],
  ["free", "spare_1_invx2_1"],
  ["connect", "spare_1_invx2_1", "A", "eco3_released"],
  ["connect", "spare_1_invx2_1", "Y", "eco3_in_reset"],
  ["move_loads", "_02867_", "eco3_in_reset"],
  ["free", "spare_1_and2x2_1"],
  ["connect", "spare_1_and2x2_1", "A", "_04034_"],
  ["connect", "spare_1_and2x2_1", "B", "eco3_released"],
  ["connect", "spare_1_and2x2_1", "Y", "eco3_read_pointer_0"],
  ["connect", "u_capture.read_pointer[0]$_DFFE_PP_", "D", "eco3_read_pointer_0"],
  ["free", "spare_1_nand2xp5_1"],
  ["connect", "spare_1_nand2xp5_1", "A", "_04038_"],
  ["connect", "spare_1_nand2xp5_1", "B", "eco3_released"],
  ["connect", "spare_1_nand2xp5_1", "Y", "eco3_read_pointer_1_n"],
  ["free", "spare_1_invx2_3"],
  ["connect", "spare_1_invx2_3", "A", "eco3_read_pointer_1_n"],
  ["connect", "spare_1_invx2_3", "Y", "eco3_read_pointer_1"],
  ["connect", "u_capture.read_pointer[1]$_DFFE_PP_", "D", "eco3_read_pointer_1"],
  ["free", "spare_1_nand2xp5_2"],
  ["connect", "spare_1_nand2xp5_2", "A", "_04041_"],
  ["connect", "spare_1_nand2xp5_2", "B", "eco3_released"],
  ["connect", "spare_1_nand2xp5_2", "Y", "eco3_read_pointer_2_n"],
  ["free", "spare_1_nor2xp33_2"],
  ["connect", "spare_1_nor2xp33_2", "A", "eco3_read_pointer_2_n"],
  ["connect", "spare_1_nor2xp33_2", "B", "eco3_read_pointer_2_n"],
  ["connect", "spare_1_nor2xp33_2", "Y", "eco3_read_pointer_2"],
  ["connect", "u_capture.read_pointer[2]$_DFFE_PP_", "D", "eco3_read_pointer_2"]
 ]
}
