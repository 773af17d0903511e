include = ["signoff/slx_revb.limits.toml", "signoff/slx.limits.toml"]
design = "eco/revb/design.json"

# Revision B is a flow variant made from the production ECO's routed
# database. -D variant=eco reads that database under the same constraints,
# for the figures before the change.
[vars]
variant = "revb"

[files]
synth = "build/revb/synth/slx_top.v"
def = "build/flow/results/asap7/slx/$variant/6_final.def"
gds = "build/flow/results/asap7/slx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/slx_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/slx_eco_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after the first global placement"

# Port timing outside the locked functional budgets. Scan ports are only
# exercised in shift, and functional ports get a nominal budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port is driven and loaded as by a neighbouring block's port buffer
# with about 50 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock-domain crossings
# In func the reset pins reach only reset synchronizers. In shift each
# synchronized reset follows its pin through the test mux, so that scan
# controls every reset, and both clocks run at the shift period.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_disp_n"]
modes = ["shift"]
reason = "in shift the synchronized resets follow their pins through the test mux so that scan controls them; no functional transfer is made in this mode"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_disp_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized for assertion and release in every domain it resets, the FIFO's own reset included"

[[crossing]]
scheme = "synchroniser"
from = ["u_out.wr_gray", "u_out.rd_gray", "u_out.wr_halted", "u_out.rd_halted"]
reason = "Gray-coded FIFO pointers change one bit a step, and each side's halt flag changes only during a FIFO reset and holds until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_out.storage"]
reason = "FIFO words are read only below the synchronized write pointer, so a word has been stable for at least two clk_disp edges when the read mux selects it"

# The production ECO's routed database, copied by make revb
[frozen]
start = "build/revb/start.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The specification's budget for the ECO, removals included: 2% of the
# planned 60,600 cells
[[goal]]
figure = "revb_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 1212
