# Tools of the flow

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_RUN = $(SYNTH_EXE) $(abspath tools/synth.tcl)
SYNTH_LOG_NAME = gatesyn.log

# place and route, which takes the flow's OpenROAD scripts
PNR_EXE ?= $(shell command -v laypnr)

# pictures, which the place-and-route tool does not draw
VIEW_EXE ?= $(shell command -v openroad)
