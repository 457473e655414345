# ============================================================================
# merge_loop_hold_buffer.tcl    Deliberate test bug: hold buffer in merge loop
# ============================================================================
# Puts a buffer named as a hold buffer on the write data of one SRAM of the
# final slice, so that check_merge_loop.tcl must stop on it.

set platform /opt/orfs/flow/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* \
                         $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

set final build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb
read_db $final
set pin [get_pins {g_bank[1].u_bank/g_sram[0].u_sram/u_ram/wd_in[7]}]
insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name hold_case -net_name hold_case_net
write_db $final
