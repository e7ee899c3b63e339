[tasks]
prove
broken
reach

[options]
prove: mode prove
prove: depth 1
broken: mode prove
broken: depth 4
broken: expect fail
reach: mode cover
reach: depth 40
multiclock on

[engines]
smtbmc yices

[script]
read_slang twtt_pkg.sv clock_cell.sv clock_gate.sv corr_tap_released.sv corr_tap.sv corr_tap_miter.sv --top corr_tap_miter
prep -top corr_tap_miter

[files]
rtl/twtt_pkg.sv
rtl/clock_gate.sv
tests/formal/corr_tap/clock_cell.sv
tests/formal/corr_tap/corr_tap_released.sv
tests/formal/corr_tap/corr_tap_miter.sv
prove: rtl/corr_tap.sv
reach: rtl/corr_tap.sv
broken: corr_tap.sv $CORR_TAP_BROKEN
