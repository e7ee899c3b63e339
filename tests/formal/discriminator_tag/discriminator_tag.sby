[tasks]
taps32 prove
taps36 prove
taps40 prove
taps44 prove
taps48 prove
taps52 prove
taps56 prove
taps60 prove
taps64 prove
run32 cover

[options]
prove: mode prove
prove: depth 1
cover: mode cover
cover: depth 70

[engines]
smtbmc yices

[script]
taps32: read_slang -G NUM_TAPS=32 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
run32: read_slang -G NUM_TAPS=32 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
taps36: read_slang -G NUM_TAPS=36 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
taps40: read_slang -G NUM_TAPS=40 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
taps44: read_slang -G NUM_TAPS=44 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
taps48: read_slang -G NUM_TAPS=48 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
taps52: read_slang -G NUM_TAPS=52 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
taps56: read_slang -G NUM_TAPS=56 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
taps60: read_slang -G NUM_TAPS=60 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
taps64: read_slang -G NUM_TAPS=64 twtt_pkg.sv disc_divider.sv discriminator.sv discriminator_mutant.sv discriminator_tag_miter.sv --top discriminator_tag_miter
prep -top discriminator_tag_miter

[files]
rtl/twtt_pkg.sv
rtl/disc_divider.sv
rtl/discriminator.sv
tests/formal/discriminator_tag/discriminator_tag_miter.sv
discriminator_mutant.sv $DISCRIMINATOR_MUTANT
