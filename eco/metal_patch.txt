# Release 1.2 on the routed database of release 1.1, wired from spare cells
#
# Each line is one edit, read by scripts/metal_patch.py:
#   gate NET KIND PIN=NET ...   a spare of KIND drives the new net NET from the nets given
#   move CELL PIN NET           an input of a released cell leaves its net for NET
#   tie CELL PIN LEVEL          an input of a released cell goes to the nearest spare tie net
#   buffer NET OLD [keep=PINS]  a spare buffer drives the loads of OLD but the pins kept, on NET
# Nets are those of the 1.1 database. Each counter's clear is write && decode, and the counter logic
# reads the decode (or its complement) only at the pins moved below, so widening the decode to
# decode || (address == CTRL && wdata[1]) clears all six on a write to CTRL with bit 1 set.

# Clear-all term, low when the address is CTRL and write data bit 1 is set
# A buffer drives the six loads in three groups, since the NAND2 alone took 86 ps there and left
# EST_DROP's clear 10.7 ps short of setup in sign-off.
gate clear_all_n_unbuffered nand A=eco_net_43_Y B=_021177_
gate clear_all_n buffer A=clear_all_n_unbuffered

# SYM_DROP: its decode's complement is _030085_
gate clear_decode_0 nand A=_030085_ B=clear_all_n
gate clear_decode_0_n inverter A=clear_decode_0
move eco_cell_291 A2 clear_decode_0_n
move eco_cell_306 A clear_decode_0

# FRAME_ERR: _030087_
gate clear_decode_1 nand A=_030087_ B=clear_all_n
gate clear_decode_1_n inverter A=clear_decode_1
move eco38082 A clear_decode_1_n
move eco_cell_121 A clear_decode_1_n

# OCC_ABORT: _030083_
gate clear_decode_2 nand A=_030083_ B=clear_all_n
gate clear_decode_2_n inverter A=clear_decode_2
move eco38080 A clear_decode_2_n
move eco_cell_242 A clear_decode_2_n

# Bit 0 of OCC_ABORT also reads OVERRUN's clear, which 1.1 could never meet with its own. That term
# only counts while OCC_ABORT clears, and there it was the reset level, which net5071 carries.
move eco_cell_242 C net5071

# OVERRUN: _030078_
gate clear_decode_3 nand A=_030078_ B=clear_all_n
gate clear_decode_3_n inverter A=clear_decode_3
move _084192_ C1 clear_decode_3_n

# EST_DROP: _030073_
gate clear_decode_4 nand A=_030073_ B=clear_all_n
gate clear_decode_4_n inverter A=clear_decode_4
move eco38078 A clear_decode_4_n
move eco_cell_65 A1 clear_decode_4_n

# EST_INACTIVE: _030089_
gate clear_decode_5 nand A=_030089_ B=clear_all_n
gate clear_decode_5_n inverter A=clear_decode_5
move eco38081 A clear_decode_5_n
move eco_cell_192 A clear_decode_5_n

# ID bit 0 drops its term for address 0 (eco_net_61_Y), which only eco_cell_60 reads
tie eco_cell_60 C low

# ID bit 1 gains it: the read data is the complement of an AND of five terms, so the first term is
# masked while the address is 0
gate id_term_n inverter A=_030201_
gate id_term nor A=id_term_n B=eco_net_61_Y
move _104680_ A id_term

# Buffer the enables of EST_DROP and OVERRUN
# Each counter's clear enable reaches its 16 bits through an AO32x1 with about 20 loads and an
# INVx1 with about 18, which took 117 and 102 ps in sign-off. The widened decode costs two gates
# more, so spare buffers take the loads, and each inverter stays alone on its AO32. EST_DROP's
# inverter keeps its loads, since its net reaches M7 and would change that mask.
buffer clear_enable_4 eco_net_64_Y keep=eco38019/A
buffer clear_enable_3 eco_net_345_Y keep=eco38026/A
buffer clear_enable_3_n eco_net24325
