include = "signoff/fpi_slice.limits.toml"
design = "designs/fpi_slice_eco.json"

[files]
synth = "build/syn/fpi_slice_eco/synth.v"
def = "build/pnr/slice_eco/final.def"
gds = "build/pnr/slice_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fpi_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpi_slice.sdc"]

# PORT BUDGETS
# Both sides of every slice port are registers, and each level gets 0.55 ns of the cycle as outside delay
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# POWER
# Activity of the all-hit batch of the workload run, the block's sustained rate
[power]
workload = "test=workload"
from_ns = "batch_start_ns"
to_ns = "batch_end_ns"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Used by the rest of the design around the slice in the bench
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ECO
# Revision B is an ECO on the routed base slice. Its ports, pins, outline and
# clock tree stay as they are, but for the new flop that joins a leaf, and so
# do the places of the macros and of every base cell that the ECO left alone.
[frozen]
start = "build/pnr/slice/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_buckets.u_write.touch_q*",  # the touch's one new flop joins an existing clock leaf of the bucket write logic
  # BASE CELLS THAT THE ECO REMOVED OR MOVED
  # Written by make eco-frozen-list from the ECO stage's eco_changed_cells.txt.
  "_20594_",  # removed, its function replaced by the edits from the changed RTL
  "_21385_",  # removed, its function replaced by the edits from the changed RTL
  "_22520_",  # removed, its function replaced by the edits from the changed RTL
  "_22658_",  # removed, its function replaced by the edits from the changed RTL
  "_22877_",  # removed, its function replaced by the edits from the changed RTL
  "_23020_",  # removed, its function replaced by the edits from the changed RTL
  "_23022_",  # removed, its function replaced by the edits from the changed RTL
  "_23023_",  # removed, its function replaced by the edits from the changed RTL
  "_23024_",  # removed, its function replaced by the edits from the changed RTL
  "_23025_",  # removed, its function replaced by the edits from the changed RTL
  "_23115_",  # removed, its function replaced by the edits from the changed RTL
  "_23116_",  # removed, its function replaced by the edits from the changed RTL
  "_23118_",  # removed, its function replaced by the edits from the changed RTL
  "_23119_",  # removed, its function replaced by the edits from the changed RTL
  "_23120_",  # removed, its function replaced by the edits from the changed RTL
  "_23203_",  # removed, its function replaced by the edits from the changed RTL
  "_23204_",  # removed, its function replaced by the edits from the changed RTL
  "_23205_",  # removed, its function replaced by the edits from the changed RTL
  "_23208_",  # removed, its function replaced by the edits from the changed RTL
  "_23209_",  # removed, its function replaced by the edits from the changed RTL
  "_23291_",  # removed, its function replaced by the edits from the changed RTL
  "_23292_",  # removed, its function replaced by the edits from the changed RTL
  "_23293_",  # removed, its function replaced by the edits from the changed RTL
  "_23296_",  # removed, its function replaced by the edits from the changed RTL
  "_23297_",  # removed, its function replaced by the edits from the changed RTL
  "_23298_",  # removed, its function replaced by the edits from the changed RTL
  "_32773_",  # removed, its function replaced by the edits from the changed RTL
  "_32774_",  # removed, its function replaced by the edits from the changed RTL
  "_32775_",  # removed, its function replaced by the edits from the changed RTL
  "_32776_",  # removed, its function replaced by the edits from the changed RTL
  "hold3321",  # removed, a repair buffer on a net that the edits rewire
  "rebuffer2784",  # removed, a repair buffer on a net that the edits rewire
  "rebuffer755",  # resized by the ECO's second timing repair round and placed again legally
  # END OF BASE CELLS
]
reason = "the ECO's own changes: its new flop on a clock leaf, the cells that its edits remove and the base cells that its timing repair resizes and places again"

[[goal]]
figure = "cells_added"
max = 150.0

[[goal]]
figure = "cells_moved"
max = 300.0
