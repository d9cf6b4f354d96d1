# Input of the balance round's threshold-voltage check (top_clock_balance.tcl,
# vt_master): one BUFx16f in SLVT, and its RVT variant from the LEF that
# VT_LEF names. With the kit's RVT LEF the swap must be allowed; with a copy
# whose pin A has one shape moved (scripts/faults.mk) it must be refused.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(VT_LEF)
source flow/scripts/top_clock_balance.tcl
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] vt_check]
set inst [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] u0]
set master [vt_master $inst R]
if {$master eq ""} {
  error "vt check: no RVT variant of BUFx16f_ASAP7_75t_SL was found"
}
puts "vt check: [[$inst getMaster] getName] -> [$master getName], same outline, pins and routing shapes"
