include = "signoff/embc_cluster.limits.toml"
design = "designs/embc_cluster_metal.json"

# Release 1.3's layout, and its RTL resynthesized for equivalence
[files]
synth = "build/embc_cluster_metal/synth/synth.v"
def = "build/embc_cluster_metal/final/embc_cluster.def"
gds = "build/embc_cluster_metal/final/embc_cluster.gds"

# Release 1.2's final cluster layout is the start
# Its cells, places and fill stay, and so do every wire and via on V5 and
# above. The change is made in M1 to M5 and V1 to V4 alone.
[frozen]
start = "build/embc_cluster_spares/final/embc_cluster.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 wires release 1.2's spare cells into the logic in metal alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/embc_cluster.sdc", "constraints/embc_cluster.func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/embc_cluster.shift.sdc"]

# Interrupt and fabric reset take the AHB budget
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports keep the neighbor's budget in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, core reset and test select
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift, from the tester
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The bank partition of release 1.2, hardened
[[macro]]
name = "embc_bank"
lef = "build/embc_bank_spares/views/embc_bank.lef"
gds = "build/embc_bank_spares/final/embc_bank.gds"
lib = { slow = "build/embc_bank_spares/views/embc_bank_slow.lib", typical = "build/embc_bank_spares/views/embc_bank_typical.lib", fast = "build/embc_bank_spares/views/embc_bank_fast.lib" }

# Macros with the project's simulation models
[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The kit's model of this register file has single-port pins.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# Register access handshake between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs_ahb.req_reg", "u_regs_core.ack_reg", "u_regs_core.irq_level_reg"]
reason = "the request and acknowledge levels and the interrupt level each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs_ahb.req_write_reg", "u_regs_ahb.req_index_reg", "u_regs_ahb.req_wdata_reg"]
reason = "the access's direction, register index and write data are held from the request until its acknowledge, and the core clock takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.ack_rdata_reg"]
reason = "the read data is held from the acknowledge until the next request, and the fabric clock takes it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second", "u_regs_ahb.u_core_reset_sync.first"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second"]
modes = ["func"]
reason = "the synchronized core reset clears the fabric clock's own two-flop synchronizer of it"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_regs_core.u_fab_reset_sync.first", "u_regs_core.u_fab_reset_sync.second"]
modes = ["func"]
reason = "the fabric reset enters the core clock through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "the reset's assertion passes the synchronizer's clear at once and forces the port handshakes and the output stage's gate low, as the interface requires; each register it reaches is also reset synchronously while the reset is held, and the release is synchronized"

# Fixed fields of the AXI read address
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every fetch is one 128-byte aligned row in eight 16-byte INCR beats, so the low address bits, length, size and burst are fixed by the interface"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "lkp_data[45]", "lkp_data[46]", "lkp_data[47]"]
reason = "a transfer is taken on HTRANS[1] alone, since SEQ and NONSEQ are handled alike and IDLE and BUSY alike, and the lookup's top three bits are reserved"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Coverage exclusions
[[coverage.exclude]]
module = "embc_bank_sum_engine"
text = ["if (hold_valid) begin"]
reason = "hold_valid is set only when LANES is 4, and both levels are built with LANES = 8"

[[coverage.exclude]]
module = "embc_regs_ahb"
text = ["default: begin"]
reason = "the state register only ever holds the seven listed codes, so this arm is defensive"

[[coverage.exclude]]
module = "embc_regs_core"
text = ["default: read_value = 32'd0;"]
reason = "the AHB side answers every unlisted address with ERROR and starts no crossing, so only listed indexes reach the core side"

[[coverage.exclude]]
module = "embc_regs_core"
text = ["end else if (!req_synced) begin"]
reason = "the request is still up after the three settle cycles only after a core reset shorter than the specified four core cycles"

# Deliberate bugs in the window-done interrupt, each caught by the bench
[[fault]]
patch = "tests/cases/faults/window_done_set_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/window_done_clear_any_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/window_done_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/window_done_read_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/window_done_enable_reads_status.patch"
fails = "bench"
