# Entries shared by every configuration of the block

# The design and its netlist stay in each configuration. A functional ECO
# brings its own, and a value set here can't be overridden by the file that
# includes it.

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
