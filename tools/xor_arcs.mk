# Router and timer of the XOR2 arc comparison

ifndef PNR_EXE
include tools/tools.mk
endif

XOR_THREADS ?= 4

# The router, and sta, which reads one corner at a time as sign-off does
XOR_PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(XOR_THREADS)
XOR_STA_RUN = sta -no_splash -no_init -exit -threads $(XOR_THREADS)

# Router settings that time the inputs of a gate one by one, as sta does
XOR_SEPARATE = $(SEPARATE_INPUTS)

# The router's and sta's warnings for an arc of a later corner that the linked cell lacks
XOR_PASSED_BY = STA-1122\|Warning 1111
