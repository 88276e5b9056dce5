# Drop the move that keeps OCC_ABORT's bit 0 off OVERRUN's clear
/^move eco_cell_242 C net5071$/d
