# Four-state simulation (Poppy)

POPPY ?= poppy

# $(call four-state-sim,FILE_LIST,TOP,LOG)
# Registers start unknown, the kit's cell models run without their specify
# blocks, and the run exits 1 on $error. A run that hangs is stopped after ten
# minutes and fails too.
four-state-sim = timeout 600 $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify \
    --seed 1 --threads 1 > $(3) 2>&1
