include = "signoff/embc_bank.limits.toml"
design = "designs/embc_bank.json"

# The spare layout, and release 1.0's synthesis for equivalence
[files]
synth = "build/embc_bank/synth/synth.v"
def = "build/embc_bank_spares/final/embc_bank.def"
gds = "build/embc_bank_spares/final/embc_bank.gds"

# Release 1.1's bank (release 1.0's) is the start
# Its ports, pins, pin order, outline and placed cells stay. Filler and decap
# cells are the only start cells that give way to the spares.
[frozen]
start = "build/embc_bank/final/embc_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds spare-cell islands to release 1.1's routed bank"

# Exactly the planned islands: 34 of 13 spares and a tie-low cell each
[[goal]]
figure = "cells_added"
min = 476
max = 476

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/embc_bank.sdc", "constraints/embc_bank.func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/embc_bank.shift.sdc"]

# Partition pins, budgets derived in the specification (Floorplan, partition boundary)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift through the partition pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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

# The sketch memory of the top, for the cluster bench in which the bank is tested
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# Miss answers return in message order, one message outstanding, so the bank
# never needs the entry number that the answer echoes.
[[allow]]
what = "unread_input"
names = ["msa_entry"]
reason = "answers return in the order of the bank's messages, one outstanding, so the echoed entry number is not needed"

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
