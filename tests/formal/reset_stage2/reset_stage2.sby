[tasks]
sync_prove sync prove
core_prove core prove
sync_unheld sync prove broken
core_power_up core bmc broken
sync_reach sync reach
core_reach core reach

[options]
prove: mode prove
prove: depth 2
broken: expect fail
bmc: mode bmc
bmc: depth 8
reach: mode cover
reach: depth 12
multiclock on

[engines]
smtbmc yices

[script]
sync: read_slang reset_sync.sv reset_sync_check.sv --top reset_sync_check
sync: prep -top reset_sync_check
core_prove: read_slang core_reset.sv core_reset_check.sv --top core_reset_check
core_reach: read_slang core_reset.sv core_reset_check.sv --top core_reset_check
core_power_up: read_slang -D FALL_ONLY core_reset.sv core_reset_check.sv --top core_reset_check
core: prep -top core_reset_check
formalff -clk2ff w:solver_clock %co:+[CLK] t:$dff %i

[files]
sync: tests/formal/reset_stage2/reset_sync_check.sv
core: tests/formal/reset_stage2/core_reset_check.sv
sync_prove: reset_sync.sv $RESET_STAGE2_SYNC
sync_reach: reset_sync.sv $RESET_STAGE2_SYNC
sync_unheld: reset_sync.sv tests/cases/reset_stage2/reset_sync_unheld.sv
core_prove: core_reset.sv $RESET_STAGE2_CORE
core_reach: core_reset.sv $RESET_STAGE2_CORE
core_power_up: core_reset.sv tests/cases/reset_stage2/core_reset_hold_without_assert1.sv
