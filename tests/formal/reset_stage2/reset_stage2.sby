[tasks]
sync_prove sync prove
core_prove core prove
sync_unheld sync prove broken
sync_reach sync reach
core_reach core reach

[options]
prove: mode prove
prove: depth 2
broken: expect fail
reach: mode cover
reach: depth 12
multiclock on

[engines]
smtbmc yices

[script]
sync: read_slang reset_sync.sv reset_sync_check.sv --top reset_sync_check
sync: prep -top reset_sync_check
core: read_slang core_reset.sv core_reset_check.sv --top core_reset_check
core: prep -top core_reset_check
formalff -clk2ff w:solver_clock %co:+[CLK] t:$dff %i

[files]
sync: tests/formal/reset_stage2/reset_sync_check.sv
core: tests/formal/reset_stage2/core_reset_check.sv
sync_prove: reset_sync.sv $RESET_STAGE2_SYNC
sync_reach: reset_sync.sv $RESET_STAGE2_SYNC
sync_unheld: reset_sync.sv tests/cases/reset_stage2/reset_sync_unheld.sv
core: core_reset.sv $RESET_STAGE2_CORE
