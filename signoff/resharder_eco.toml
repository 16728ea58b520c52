include = "signoff/resharder.limits.toml"
design = "designs/resharder_eco.json"

# the four slices are the flit merge revision, with its own views and layout
[vars]
slice_dir = "build/resharder_slice_eco"
slice_views = "$slice_dir/views"

[files]
synth = "build/resharder_eco/synth/netlist.v"
def = "build/resharder_eco/final.def"
gds = "build/resharder_eco/final.gds"

# the routed base top is the start, and the ECO changes its logic cells alone
[frozen]
start = "build/resharder/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the 31 cells that the patch leaves without loads and removes (listed in
# build/resharder_eco/reports/eco_changes.txt) and the new register on its clock leaf; the list is printed by
# eco/frozen_except.py from that file and build/resharder_eco/patch/patch.txt
except = [
  "_19011_",
  "_19016_",
  "_19021_",
  "_19022_",
  "_19023_",
  "_19025_",
  "_19061_",
  "_19062_",
  "_19066_",
  "_19532_",
  "_19555_",
  "_19556_",
  "_26652_",
  "_26656_",
  "_26663_",
  "_26724_",
  "_26725_",
  "_26762_",
  "_26763_",
  "_26764_",
  "_26765_",
  "load_slew10369",
  "load_slew10389",
  "load_slew13399",
  "load_slew13400",
  "load_slew13401",
  "load_slew13505",
  "load_slew13506",
  "load_slew13507",
  "load_slew9909",
  "rebuffer2448",
  "u_registers.credit_reserve$_SDFFE_PP0P_",
]
reason = "the ECO is laid onto the routed base top, whose outline, pins, macros, power grid and clock tree stay as they are; the excepted cells are the base's issue and read-back logic that the ECO's cones replace and that is left without loads, so it is removed (cells_removed), and the CONTROL register credit_reserve, a new flop that joins an existing leaf of the clock tree (clock_tree)"

[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[mode]]
name = "func"
sdc = ["constraints/resharder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/resharder.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "resharder_slice"
lef = "$slice_views/resharder_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_views/resharder_slice_SS.lib", typical = "$slice_views/resharder_slice_TT.lib", fast = "$slice_views/resharder_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched during layout, so the RTL chains pass the slices' tied outputs; each slice's scan inputs, which the layout drives from the end of the top's own part of each chain, are held at 0, since the slice's own equiv and rtl checks compare its registers and outputs with scan_en at 0 and its scan inputs left free"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_slice*.core_rst_n", "u_slice*.ring_rst_n"]
reason = "each slice releases both resets through its own reset synchronizers, which the slice's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released by the level's own two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift, and the reset synchronizers stay out of the chains"

[[crossing]]
scheme = "synchroniser"
from = ["*request_q*", "*acknowledge_q*"]
reason = "the ring node's four-phase request and acknowledge, each a level held until answered"

[[crossing]]
scheme = "qualified"
from = ["*held_write_q*", "*held_address_q*", "*held_data_q*", "*core_read_word_q*"]
reason = "held packet words and the read word, sampled only once the request or the acknowledge has passed its synchronizer"

[power]
workload = "test=workload"
