# Tools of the flow

# Synthesis, place and route, and pictures
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
VIEW_EXE ?= openroad

# Pin the thread count, so that runs repeat
TOOL_THREADS ?= 8

# Synthesis script, with design=, out=, lanes= and sdc= behind it
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl threads=$(TOOL_THREADS)

# A layout script in a fresh session
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -exit -no_init -threads $(TOOL_THREADS)

# Router settings that time the inputs of a gate one by one, as sign-off's timer does
SEPARATE_INPUTS = tools/separate_inputs.tcl
METAL_LAYERS_HOOK = tools/metal_layers.tcl
