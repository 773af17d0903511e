#!/usr/bin/env python3
"""Writes a small placed layout in which one clk_core register sits behind 16 buffers."""

import sys

BUFFERS = 16

lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN slx_top ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 40000 20000 ) ;",
]

components = [f"    - tree_{index} BUFx2_ASAP7_75t_R + PLACED ( {2000 + 2000 * index} 5400 ) N ;"
              for index in range(BUFFERS)]
components += [
    "    - late_flop SDFHx1_ASAP7_75t_R + PLACED ( 36000 10800 ) N ;",
    "    - early_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 10800 ) N ;",
    "    - disp_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 16200 ) N ;",
]
lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]

lines += [
    "PINS 2 ;",
    "    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 10000 ) N ;",
    "    - clk_disp + NET clk_disp + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 16000 ) N ;",
    "END PINS",
]

nets = ["    - clk_core ( PIN clk_core ) ( tree_0 A ) ( early_flop CLK ) + USE CLOCK ;"]
nets += [f"    - tree_net_{index} ( tree_{index} Y ) ( tree_{index + 1} A ) + USE CLOCK ;"
         for index in range(BUFFERS - 1)]
nets += [
    f"    - tree_net_{BUFFERS - 1} ( tree_{BUFFERS - 1} Y ) ( late_flop CLK ) + USE CLOCK ;",
    "    - clk_disp ( PIN clk_disp ) ( disp_flop CLK ) + USE CLOCK ;",
]
lines += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]

with open(sys.argv[1], "w") as out:
    out.write("\n".join(lines) + "\n")
