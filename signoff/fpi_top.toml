include = "signoff/fpi_top.limits.toml"
design = "design.json"

[files]
synth = "build/syn/fpi_top/synth.v"
def = "build/pnr/top/final.def"
gds = "build/pnr/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fpi_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpi_top.sdc"]

# POWER
# Activity of the all-hit batch of the workload run, the block's sustained rate
[power]
workload = "test=workload"
from_ns = "batch_start_ns"
to_ns = "batch_end_ns"

# BENCHES
# The rate bench's counter run carries STALE_WAYS past 16, which no run of the
# main bench does. It is built without the forced waits on the slices' result
# ports, which Verilator keeps after the release and which the flattened designs
# of the mutant runs have no port for. Its runs that need them are left out.
[[extra_bench]]
top = "fpi_tb_rate"
files = ["tb/fpi_tb_pkg.sv", "tb/fpi_tb_rules.sv", "tb/fpi_tb_hash_driver.sv", "tb/fpi_tb_axi_memory.sv",
         "tb/fpi_tb_ring_master.sv", "tb/fpi_tb_scoreboard.sv", "tb/fpi_tb.sv", "tb/fpi_tb_result_hold.sv",
         "tb/fpi_tb_rate.sv"]
defines = ["FPI_TB_UNFORCED"]
plusargs = ["+test=counters", "+test=stall"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Inside the hardened slices
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fpi_slice"
lef = "build/pnr/slice/fpi_slice.lef"
gds = "build/pnr/slice/final.gds"
lib = { slow = "build/pnr/slice/fpi_slice_slow.lib", typical = "build/pnr/slice/fpi_slice_typical.lib", fast = "build/pnr/slice/fpi_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req$*", "u_regs.ack$*", "clk_domain_ready$*"]
reason = "four-phase register handshake between the ring node and the registers, each level into a two-flop synchronizer, and the clk domain's reset state into the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write*", "u_ring.req_addr*", "u_ring.req_data*", "u_regs.ack_data*", "u_regs.ack_error*"]
reason = "address, data and answer are held while their request or acknowledge level is high, and read only after its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins past their synchronizers, and the tester drives them with its clocks"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot"]
reason = "fixed by the interface: INCR bursts of 64-byte beats, normal, modifiable and bufferable, unprivileged"

[[allow]]
what = "constant_output"
names = ["axi_arlen[6]", "axi_arlen[7]"]
reason = "a burst is 1 or 64 beats (arlen 0 or 63), so the top two bits are always 0"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "OKAY and EXOKAY are both good and SLVERR and DECERR both errors, so only bit 1 is read"
