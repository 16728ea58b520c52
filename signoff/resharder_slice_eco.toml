include = "signoff/resharder_slice.limits.toml"
design = "designs/resharder_slice_eco.json"

[files]
synth = "build/resharder_slice_eco/synth/netlist.v"
def = "build/resharder_slice_eco/final.def"
gds = "build/resharder_slice_eco/final.gds"

# the flit merge laid onto the routed base slice
[frozen]
start = "build/resharder_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the 18 cells that the patch leaves without loads and removes (listed in
# build/resharder_slice_eco/reports/eco_changes.txt) and the 33 new registers on their clock leaves; the list is
# printed by eco/frozen_except.py from that file and the patch (build/resharder_slice_eco/patch/patch.txt)
except = [
  "_38914_",
  "_38916_",
  "_41552_",
  "_41553_",
  "_41844_",
  "_41845_",
  "_57071_",
  "_57085_",
  "_57087_",
  "_57088_",
  "_57092_",
  "_57093_",
  "_57094_",
  "_57095_",
  "_57097_",
  "_57098_",
  "_57099_",
  "_61600_",
  "u_registers.flit_merge_q$_DFFE_PP_",
  "u_sequencer.extra_q$_DFFE_PP_",
  "u_sequencer.gap_q$_DFFE_PP_",
  "u_sequencer.join_q$_DFFE_PP_",
  "u_sequencer.lane_saved_q[0]$_DFFE_PP_",
  "u_sequencer.lane_saved_q[1]$_DFFE_PP_",
  "u_sequencer.op_saved_q[0]$_DFFE_PP_",
  "u_sequencer.op_saved_q[1]$_DFFE_PP_",
  "u_sequencer.out_row_q[0]$_DFF_P_",
  "u_sequencer.out_row_q[1]$_DFF_P_",
  "u_sequencer.out_row_q[2]$_DFF_P_",
  "u_sequencer.plan_gap_q$_DFFE_PP_",
  "u_sequencer.row_extra_q[0]$_DFFE_PP_",
  "u_sequencer.row_extra_q[10]$_DFFE_PP_",
  "u_sequencer.row_extra_q[11]$_DFFE_PP_",
  "u_sequencer.row_extra_q[12]$_DFFE_PP_",
  "u_sequencer.row_extra_q[13]$_DFFE_PP_",
  "u_sequencer.row_extra_q[14]$_DFFE_PP_",
  "u_sequencer.row_extra_q[15]$_DFFE_PP_",
  "u_sequencer.row_extra_q[1]$_DFFE_PP_",
  "u_sequencer.row_extra_q[2]$_DFFE_PP_",
  "u_sequencer.row_extra_q[3]$_DFFE_PP_",
  "u_sequencer.row_extra_q[4]$_DFFE_PP_",
  "u_sequencer.row_extra_q[5]$_DFFE_PP_",
  "u_sequencer.row_extra_q[6]$_DFFE_PP_",
  "u_sequencer.row_extra_q[7]$_DFFE_PP_",
  "u_sequencer.row_extra_q[8]$_DFFE_PP_",
  "u_sequencer.row_extra_q[9]$_DFFE_PP_",
  "u_sequencer.saved_credits[0]$_DFF_P_",
  "u_sequencer.saved_credits[1]$_DFF_P_",
  "u_sequencer.start_q[0]$_DFFE_PP_",
  "u_sequencer.start_q[1]$_DFFE_PP_",
  "u_sequencer.start_q[2]$_DFFE_PP_",
]
reason = "the flit merge is laid onto the routed base slice, whose outline, pins, macros, power grid and clock tree stay as they are; the excepted cells are 18 base cells whose loads the copied cones of the changed registers take over, left without loads and removed (cells_removed), and the 33 new registers of the merge (the CONTROL bit, the sequencer's merge state, its op and lane carries and its table of saved credits), each joined to an existing leaf of the clock tree (clock_tree)"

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

# port budgets, each the top's own plus the top's share of the path
[[timing.port]]
name = ["act_in*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["flit*"]
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]
load_ff = 8.0

[[timing.port]]
name = ["desc_*", "tile_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/resharder_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/resharder_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched during layout, so scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the slice counts each sub-block's flits from its extents, so only the top's credit check reads the descriptor's flit count"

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
