# Simulator of the own checks

OWN_SIM_EXE ?= poppy

# Four-state, from X, without the cells' timing paths and checks, and stopped after 15 minutes
OWN_SIM = timeout 900 $(OWN_SIM_EXE) sim --threads 4 -nospecify --timescale 1ns/1ps
OWN_SIM_TOP = --top
