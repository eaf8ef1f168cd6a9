include = "signoff/embc_cluster.limits.toml"
design = "designs/embc_cluster_14.json"

# Release 1.4's layout and its synthesis
[files]
synth = "build/embc_cluster_14/synth/synth.v"
def = "build/embc_cluster_14/final/embc_cluster.def"
gds = "build/embc_cluster_14/final/embc_cluster.gds"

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
reason = "the access's direction, register index and write data have no reset and are loaded only in the address and data phases of a transfer, while the request is low, so they are held from the request until its acknowledge, through a fabric reset too, and the core clock takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.ack_rdata_reg"]
reason = "the read data has no reset and is loaded only at the core edge that serves a request and raises the acknowledge, so it is held from the acknowledge until the next request is served, through a core reset too, and the fabric clock takes it only on the synchronized acknowledge"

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
reason = "the synchronized core reset enters the fabric clock through a two-flop synchronizer, which the fabric reset clears"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_regs_core.u_fab_reset_sync.first", "u_regs_core.u_fab_reset_sync.second"]
modes = ["func"]
stages = 3
reason = "the fabric reset enters the core clock through a two-flop synchronizer, whose output feeds only the register fab_running, and the core half's handshake, service and write enables take the reset from that register alone, so its asynchronous assertion reaches no enable, select or clock gate"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "the reset's assertion passes the synchronizer's clear at once and forces the ports' valid and ready outputs low, as the interface requires; the registers it reaches are the two registered resets and the registers that take the ports' handshakes, each reset synchronously while the reset is held, and the release is synchronized"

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

# Deliberate bugs, each caught by the bench
[[fault]]
patch = "tests/cases/faults/1.4/window_done_set_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/1.4/window_done_clear_any_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/1.4/window_done_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/1.4/window_done_read_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/1.4/window_done_enable_reads_status.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/1.4/enable_holds_taken_lookups.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/1.4/read_data_cleared_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/1.4/read_data_loaded_in_reset.patch"
fails = "bench"
