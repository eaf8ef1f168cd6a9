#!/bin/bash
# Scan shift simulation
#
# Usage: tools/scanshift.sh embc_bank|embc_cluster NETLIST [BANK_NETLIST]
#
# Exit status 0 means every chain passed, 1 a failed chain, 2 a check that
# could not run.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
netlist=${2:-}
bank_netlist=${3:-}
work=${SCANSHIFT_DIR:-$root/build/scanshift/$level}
threads=${SCANSHIFT_THREADS:-2}
seed=${SCANSHIFT_SEED:-1}
reset=${SCANSHIFT_RESET:-released}
cell_models=${SCANSHIFT_CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
start=$(date +%s)

cannot_run() {
  echo "scanshift: $1"
  echo "FAIL"
  exit 2
}

# Check the tools and inputs
case "$level" in
  embc_bank) ;;
  embc_cluster) [ -n "$bank_netlist" ] || cannot_run "the cluster needs the bank's netlist as third argument" ;;
  *) cannot_run "usage: tools/scanshift.sh embc_bank|embc_cluster NETLIST [BANK_NETLIST]" ;;
esac
case "$reset" in
  released|held) ;;
  *) cannot_run "SCANSHIFT_RESET must be released or held, not $reset" ;;
esac
command -v poppy > /dev/null || cannot_run "poppy is not on the path"
command -v python3 > /dev/null || cannot_run "python3 is not on the path"
[ -f "$netlist" ] || cannot_run "no netlist $netlist"
[ -z "$bank_netlist" ] || [ -f "$bank_netlist" ] || cannot_run "no bank netlist $bank_netlist"
ls "$cell_models"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || cannot_run "no cell models in $cell_models"
mkdir -p "$work" || cannot_run "cannot make $work"

# Copy the netlists, since the routed ones may be rewritten during the run
echo "scanshift: $level from $netlist, work folder $work"
rm -f "$work"/*.log "$work"/chains.txt "$work"/stimulus.mem
cp "$netlist" "$work/$level.v" || cannot_run "cannot copy $netlist"
if [ -n "$bank_netlist" ]; then
  cp "$bank_netlist" "$work/embc_bank.v" || cannot_run "cannot copy $bank_netlist"
fi

# Trace the chains and write the bench, stimulus and cell wrappers
# Each chain's expected length and polarity come from tracing SI connections
# backwards from its scan_out bit, through buffers and inverters, and for the
# cluster on through the bank's own netlist at each bank instance.
echo "scanshift: tracing the chains in the netlist"
python3 - prepare "$root" "$work" "$level" "$cell_models" "$reset" <<'PY' || cannot_run "could not trace the netlist or write the bench"
import glob, os, re, sys

mode, root, work, level, cell_models, reset = sys.argv[1:7]
token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


# Read one module's ports, nets, instances and assignments
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path):
    tokens = token_pattern.findall(strip_comments(open(path).read()))
    modules = {}
    position = 0

    def expression(index):
        # One connection: a net, a bit, a slice, a constant or a concatenation
        if tokens[index] == "{":
            parts = []
            index += 1
            while tokens[index] != "}":
                part, index = expression(index)
                parts.append(part)
                if tokens[index] == ",":
                    index += 1
            return ("concat", parts), index + 1
        if "'" in tokens[index]:
            return ("const", tokens[index]), index + 1
        name = name_of(tokens[index])
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            msb = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                lsb = int(tokens[index + 3])
                return ("slice", name, msb, lsb), index + 5
            return ("bit", name, msb), index + 3
        return ("net", name), index

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            statement = tokens[position]
            if statement in ("input", "output", "inout", "wire"):
                position += 1
                width = (0, 0)
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        net = name_of(tokens[position])
                        module.widths[net] = width
                        if statement != "wire":
                            module.ports[net] = statement
                    position += 1
                position += 1
            elif statement == "assign":
                left, position = expression(position + 1)
                right, position = expression(position + 1)
                position += 1
                module.assigns.append((left, right))
            else:
                cell = name_of(statement)
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += tokens[position] == "("
                        depth -= tokens[position] == ")"
                        position += 1
                        if depth == 0:
                            break
                instance = name_of(tokens[position])
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise SystemExit(f"scanshift: {path}: positional connection on {instance}")
                    pin = name_of(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = None
                    else:
                        pins[pin], position = expression(position)
                    position += 1
                module.instances[instance] = (cell, pins)
                position += 2
        modules[module.name] = module
        position += 1
    return modules


def bits(module, expression):
    # Expand a connection into bit names, most significant first
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(module, part)]
    if kind == "const":
        value = expression[1]
        width = int(value.split("'")[0] or 1)
        digits = value.split("'")[1].lstrip("sS")
        radix, digits = digits[0].lower(), digits[1:].replace("_", "")
        if radix == "b":
            text = digits.rjust(width, "0")[-width:]
        else:
            text = format(int(digits, {"h": 16, "d": 10, "o": 8}[radix]), "b").rjust(width, "0")[-width:]
        return ["1'b" + character for character in text]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        step = -1 if expression[2] >= expression[3] else 1
        return [f"{expression[1]}[{index}]" for index in range(expression[2], expression[3] + step, step)]
    name = expression[1]
    if name in module.widths and module.widths[name] != (0, 0):
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    return bits(module, ("net", port))


# Read the directions of the kit's cells and the memory models
def read_model_ports(paths):
    directions = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", match.group(3)):
                names = re.sub(r"\b(reg|wire)\b|\[[^\]]*\]", " ", declaration.group(2))
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    pins[pin] = declaration.group(1)
            directions[match.group(1)] = (pins, [pin.strip() for pin in match.group(2).split(",")])
    return directions


kit_files = sorted(glob.glob(os.path.join(cell_models, "asap7sc7p5t_*_RVT_*.v")))
memory_files = sorted(path for path in glob.glob(os.path.join(root, "models", "*.v"))
                      if not os.path.basename(path).startswith("ICG"))
models = read_model_ports(kit_files + memory_files)

modules = parse_netlist(os.path.join(work, level + ".v"))
if level not in modules:
    raise SystemExit(f"scanshift: no module {level} in the netlist")
bank = None
if level == "embc_cluster":
    bank_modules = parse_netlist(os.path.join(work, "embc_bank.v"))
    if "embc_bank" not in bank_modules:
        raise SystemExit("scanshift: no module embc_bank in the bank netlist")
    bank = bank_modules["embc_bank"]
top = modules[level]


def model_name(cell):
    # Cells of other threshold voltages take the RVT cell's function
    if cell in models:
        return cell
    match = re.match(r"^(\w+_ASAP7_75t_)[A-Z]+$", cell)
    if match and match.group(1) + "R" in models:
        return match.group(1) + "R"
    return None


def pin_directions(cell):
    if cell == "embc_bank" and bank is not None:
        return bank.ports
    name = model_name(cell)
    if name is None:
        raise SystemExit(f"scanshift: no model for cell {cell}")
    return models[name][0]


# Find each net's driver in a module
def drivers_of(module):
    drivers = {}
    for port, direction in module.ports.items():
        if direction == "input":
            for bit in port_bits(module, port):
                drivers[bit] = ("port", bit)
    for left, right in module.assigns:
        for target, source in zip(bits(module, left), bits(module, right)):
            drivers[target] = ("assign", source)
    for instance, (cell, pins) in module.instances.items():
        directions = pin_directions(cell)
        for pin, expression in pins.items():
            if directions.get(pin) != "output":
                continue
            connected = bits(module, expression)
            if cell == "embc_bank":
                for index, bit in enumerate(reversed(connected)):
                    drivers[bit] = ("cell", instance, f"{pin}[{index}]")
            else:
                for bit in connected:
                    drivers[bit] = ("cell", instance, pin)
    return drivers


def pin_net(module, instance, pin):
    cell, pins = module.instances[instance]
    match = re.match(r"^(\w+)\[(\d+)\]$", pin)
    if match and match.group(1) in pins:
        connected = list(reversed(bits(module, pins[match.group(1)])))
        index = int(match.group(2))
        return connected[index] if index < len(connected) else None
    connected = bits(module, pins.get(pin))
    return connected[0] if connected else None


def cell_kind(cell):
    if cell == "embc_bank":
        return "block"
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
    if base.startswith("SDFH"):
        return "scan_flop"
    if base.startswith("SDFL"):
        return "falling_scan_flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "clock_gate"
    return "other"


# Trace a clock pin back to a port, through buffers, inverters and gates
def clock_tracer(module, drivers):
    memo = {}

    def trace(net):
        seen = []
        inversions = 0
        result = None
        while result is None:
            if net in memo:
                port, more = memo[net]
                result = (port, inversions + more) if port else (None, 0)
                break
            seen.append((net, inversions))
            driver = drivers.get(net)
            if driver is None:
                result = (None, 0)
            elif driver[0] == "port":
                result = (driver[1], inversions)
            elif driver[0] == "assign":
                net = driver[1]
            else:
                cell, _ = module.instances[driver[1]]
                kind = cell_kind(cell)
                if kind == "buffer":
                    net = pin_net(module, driver[1], "A")
                elif kind == "inverter":
                    inversions += 1
                    net = pin_net(module, driver[1], "A")
                elif kind == "clock_gate":
                    net = pin_net(module, driver[1], "CLK")
                else:
                    result = (None, 0)
            if len(seen) > 10000:
                result = (None, 0)
        for net_seen, inversions_seen in seen:
            memo[net_seen] = (result[0], result[1] - inversions_seen) if result[0] else (None, 0)
        return result

    return trace


# Trace one chain backwards from a scan_out bit to a scan_in bit
def trace_chain(module, drivers, clock_of, start, blocks, visited, label):
    net = start
    flops = 0
    inversions = 0
    clocks = set()
    problems = []
    steps = 0
    while True:
        steps += 1
        if steps > 1000000:
            return None, f"{label}: the path does not end", flops, inversions, clocks
        driver = drivers.get(net)
        if driver is None:
            return None, f"{label}: net {net} has no driver", flops, inversions, clocks
        if driver[0] == "port":
            return driver[1], None, flops, inversions, clocks
        if driver[0] == "assign":
            if driver[1].startswith("1'b"):
                return None, f"{label}: net {net} is tied to {driver[1]}", flops, inversions, clocks
            net = driver[1]
            continue
        instance, pin = driver[1], driver[2]
        cell, _ = module.instances[instance]
        kind = cell_kind(cell)
        if kind == "scan_flop":
            if instance in visited:
                return None, f"{label}: {instance} is also in chain {visited[instance]}", flops, inversions, clocks
            visited[instance] = label
            flops += 1
            inversions += 1
            clock, clock_inversions = clock_of(pin_net(module, instance, "CLK"))
            clocks.add(clock if clock and clock_inversions % 2 == 0 else f"unknown clock of {instance}")
            net = pin_net(module, instance, "SI")
            if net is None:
                return None, f"{label}: SI of {instance} is unconnected", flops, inversions, clocks
        elif kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = pin_net(module, instance, "A")
            if net is None:
                return None, f"{label}: input of {instance} is unconnected", flops, inversions, clocks
        elif kind == "block" and pin.startswith("scan_out["):
            index = int(pin[9:-1])
            inner = blocks.get(index)
            if inner is None or inner["source"] != f"scan_in[{index}]":
                return None, f"{label}: chain {index} of block {instance} is broken", flops, inversions, clocks
            flops += inner["flops"]
            inversions += inner["inversions"]
            clock, clock_inversions = clock_of(pin_net(module, instance, "clk"))
            clocks.add(clock if clock and clock_inversions % 2 == 0 else f"unknown clock of {instance}")
            net = pin_net(module, instance, f"scan_in[{index}]")
            if net is None:
                return None, f"{label}: scan_in[{index}] of {instance} is unconnected", flops, inversions, clocks
        else:
            return None, f"{label}: net {net} is driven by {cell} {instance} ({pin}), no chain element", flops, inversions, clocks


# Count the connections of each net bit: pins, assignments and ports
def net_uses(module):
    uses = {}
    for _, pins in module.instances.values():
        for expression in pins.values():
            for bit in bits(module, expression):
                uses[bit] = uses.get(bit, 0) + 1
    for left, right in module.assigns:
        for bit in bits(module, left) + bits(module, right):
            uses[bit] = uses.get(bit, 0) + 1
    for port in module.ports:
        for bit in port_bits(module, port):
            uses[bit] = uses.get(bit, 0) + 1
    return uses


# Check that a scan flop off the chains is a listed spare
# A spare flop is named spare_<island>_sdff<n>, has its clock, data, scan
# input and scan enable on its island's tie net, and drives nothing. The
# reason it is no such spare comes back, or None.
def spare_fault(module, instance, uses):
    match = re.match(r"^spare_(0|[1-9][0-9]*)_sdff(0|[1-9][0-9]*)$", instance)
    if not match:
        return "no spare"
    tie = f"spare_{match.group(1)}_tie"
    for pin in ("CLK", "D", "SI", "SE"):
        net = pin_net(module, instance, pin)
        if net != tie:
            return f"{pin} on {net or 'no net'}, not {tie}"
    cell, pins = module.instances[instance]
    directions = pin_directions(cell)
    for pin, expression in pins.items():
        if directions.get(pin) != "output":
            continue
        for bit in bits(module, expression):
            if uses.get(bit, 0) > 1:
                return f"{pin} drives {bit}"
    return None


def trace_level(module, blocks_of, label_prefix):
    drivers = drivers_of(module)
    clock_of = clock_tracer(module, drivers)
    visited = {}
    chains = {}
    for bit in reversed(port_bits(module, "scan_out")):
        index = int(bit[9:-1])
        label = f"{label_prefix}{index}"
        source, problem, flops, inversions, clocks = trace_chain(
            module, drivers, clock_of, bit, blocks_of, visited, label)
        if problem is None and source != f"scan_in[{index}]":
            problem = f"{label}: scan_out[{index}] is reached from {source}"
        if problem is None and len(clocks) != 1:
            problem = f"{label}: flops on {', '.join(sorted(clocks))}"
        if problem is None and flops == 0:
            problem = f"{label}: no flop between scan_in[{index}] and scan_out[{index}]"
        chains[index] = {"source": source, "problem": problem, "flops": flops,
                         "inversions": inversions, "clock": ",".join(sorted(clocks)) or "none"}
    scan_flops = [instance for instance, (cell, _) in module.instances.items()
                  if cell_kind(cell) in ("scan_flop", "falling_scan_flop")]
    outside = []
    spares = 0
    uses = None
    for instance in scan_flops:
        if instance in visited:
            continue
        if not instance.startswith("spare_"):
            outside.append(instance)
            continue
        if uses is None:
            uses = net_uses(module)
        fault = spare_fault(module, instance, uses)
        if fault is None:
            spares += 1
        else:
            outside.append(instance)
            print(f"scanshift: {instance} is in no chain and is no listed spare: {fault}")
    return chains, len(scan_flops), outside, spares


# Trace the bank's chains, then the level's
bank_chains = {}
bank_spares = 0
if bank is not None:
    bank_chains, bank_flops, bank_outside, bank_spares = trace_level(bank, {}, "bank chain ")
    broken = [chain["problem"] for chain in bank_chains.values() if chain["problem"]]
    print(f"scanshift: bank netlist has {bank_flops} scan flops, {bank_flops - len(bank_outside) - bank_spares} in its "
          f"{len(bank_chains)} chains, {len(broken)} broken")
    for problem in broken:
        print(f"scanshift: {problem}")
chains, scan_flops, outside, spares = trace_level(top, bank_chains, "chain ")
blocks = sum(1 for cell, _ in top.instances.values() if cell == "embc_bank")
print(f"scanshift: {level} has {scan_flops} scan flops of its own, {scan_flops - len(outside) - spares} in chains, "
      f"{blocks} bank blocks, {len(chains)} chains")
if spares or bank_spares:
    print(f"scanshift: spare scan flops off the chains accepted, tied and open: {spares} at the level"
          + (f", {bank_spares} in the bank netlist" if bank is not None else ""))
if outside or (bank is not None and bank_outside):
    names = outside[:5] + (bank_outside[:5] if bank is not None else [])
    print(f"scanshift: scan flops in no chain: {len(outside)} at the level"
          + (f", {len(bank_outside)} in the bank" if bank is not None else "") + f", for example {' '.join(names)}")

# Write the trace: index, clock, flops, inversions, problem
with open(os.path.join(work, "chains.txt"), "w") as output:
    output.write(f"outside {len(outside) + (len(bank_outside) if bank is not None else 0)}\n")
    output.write(f"spares {spares + bank_spares}\n")
    for index in sorted(chains):
        chain = chains[index]
        output.write(f"chain {index} {chain['clock'].replace(' ', '_')} {chain['flops']} {chain['inversions']} {chain['problem'] or '-'}\n")

# Stimulus: per chain a walking one, an alternating pattern and a walking zero
# Each part is longer than the longest chain, so the chain fills twice before
# the zeros that flush it.
count = len(chains)
longest = max([chain["flops"] for chain in chains.values()] + [0])
part = max(longest + 16, count + 16, 64)
cycles = 4 * part
stream = []
for index in range(count):
    walking_one = ["1" if cycle == index else "0" for cycle in range(part)]
    alternating = [str((cycle + index) % 2) for cycle in range(part)]
    walking_zero = ["0" if cycle == part - 1 - index else "1" for cycle in range(part)]
    stream.append("".join(walking_one + alternating + walking_zero) + "0" * part)
with open(os.path.join(work, "stimulus.mem"), "w") as output:
    for cycle in range(cycles):
        output.write("".join(stream[index][cycle] for index in range(count - 1, -1, -1)) + "\n")
with open(os.path.join(work, "stimulus.txt"), "w") as output:
    output.write(f"part {part}\n")
    for index in range(count):
        output.write(f"{index} {stream[index]}\n")

# Hold the other inputs as the shift mode needs
clock_ports = sorted({chain["clock"] for chain in chains.values() if top.ports.get(chain["clock"]) == "input"})
if not clock_ports:
    clock_ports = sorted(port for port in top.ports if top.ports[port] == "input" and port.endswith("clk"))
held = reset == "held"
connections = []
for port, direction in sorted(top.ports.items()):
    msb, lsb = top.widths.get(port, (0, 0))
    width = abs(msb - lsb) + 1
    if direction != "input":
        connections.append(f".{port}({port if port == 'scan_out' else ''})")
    elif port == "scan_in" or port in clock_ports:
        connections.append(f".{port}({port})")
    elif port in ("scan_en", "test_mode"):
        connections.append(f".{port}(1'b1)")
    elif port.endswith("rst_n"):
        connections.append(f".{port}(1'b{0 if held else 1})")
    elif port == "rst":
        connections.append(f".{port}(1'b{1 if held else 0})")
    elif port.endswith("clk"):
        connections.append(f".{port}(1'b0)")
    else:
        connections.append(f".{port}({width}'d0)")

# Each clock runs at 10 ns, the second one 3 ns behind the first. Inputs
# change at the falling edge and scan_out is sampled 1 ns before each rising
# edge, so the sample before edge n shows the bit driven n - length edges
# earlier.
processes = []
for number, clock in enumerate(clock_ports):
    phase = 3 * number
    mask = "".join("1" if chains[index]["clock"] == clock else "0" for index in range(count - 1, -1, -1))
    processes.append(f"""
  // Clock {clock}
  initial begin
    {clock} = 1'b0;
    #{phase};
    forever begin
      #5 {clock} = 1'b1;
      #5 {clock} = 1'b0;
    end
  end

  // Shift on {clock}
  integer cycle_{clock};
  initial begin
    #{phase};
    for (cycle_{clock} = 0; cycle_{clock} < CYCLES; cycle_{clock} = cycle_{clock} + 1) begin
      scan_in = (scan_in & ~{count}'b{mask}) | (stimulus[cycle_{clock}] & {count}'b{mask});
      #4 $display("SAMPLE {clock} %0d %b", cycle_{clock}, scan_out);
      #6;
    end
  end
""")
bench = f"""`timescale 1ns/1ps
module scanshift_tb;
  localparam CYCLES = {cycles};
  reg [{count - 1}:0] stimulus [0:CYCLES - 1];
  reg [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  reg {", ".join(clock_ports)};

  {level} dut (
    {(","  + chr(10) + "    ").join(connections)}
  );

  // Load the patterns
  initial begin
    scan_in = {count}'d0;
    $readmemb("{os.path.join(work, "stimulus.mem")}", stimulus);
  end
{"".join(processes)}
  // Stop after the last sample
  initial begin
    #({cycles} * 10 + {3 * len(clock_ports) + 10});
    $display("SCANSHIFT DONE");
    $finish;
  end
endmodule
"""
open(os.path.join(work, "scanshift_tb.sv"), "w").write(bench)

# Wrap cells of other threshold voltages around the RVT cell models
# The kit ships behavioural models of its RVT cells only. Every LVT cell has
# an RVT twin of the same function and pins.
used = set(cell for cell, _ in top.instances.values())
if bank is not None:
    used |= set(cell for cell, _ in bank.instances.values())
used.discard("embc_bank")
wrappers = []
for cell in sorted(used):
    name = model_name(cell)
    if name is None:
        raise SystemExit(f"scanshift: no model for cell {cell}")
    if name == cell:
        continue
    directions, order = models[name]
    declarations = "".join(f"  {directions[pin]} {pin};\n" for pin in order)
    ports = ", ".join(f".{pin}({pin})" for pin in order)
    wrappers.append(f"module {cell} ({', '.join(order)});\n{declarations}  {name} rvt_cell ({ports});\nendmodule\n")
open(os.path.join(work, "threshold_wrappers.v"), "w").write("`timescale 1ns/1ps\n" + "".join(wrappers))

# List the sources
with open(os.path.join(work, "files.f"), "w") as output:
    for path in kit_files + memory_files:
        output.write(path + "\n")
    output.write(os.path.join(work, "threshold_wrappers.v") + "\n")
    if bank is not None:
        output.write(os.path.join(work, "embc_bank.v") + "\n")
    output.write(os.path.join(work, level + ".v") + "\n")
    output.write(os.path.join(work, "scanshift_tb.sv") + "\n")
print(f"scanshift: {count} chains, longest traced {longest} flops, {cycles} shift cycles, "
      f"clocks {' '.join(clock_ports)}, resets {reset}, {len(wrappers)} cell wrappers")
PY

# Shift in four states
log="$work/scanshift_seed$seed.log"
echo "scanshift: running the shift with seed $seed on $threads threads, log in $log"
sim_start=$(date +%s)
poppy sim -f "$work/files.f" --top scanshift_tb --seed "$seed" --threads "$threads" --build-threads "$threads" \
  -nospecify > "$log" 2>&1
status=$?
echo "scanshift: simulation took $(( $(date +%s) - sim_start )) s"
if [ $status -ne 0 ]; then
  grep -v '^SAMPLE' "$log" | tail -20
  cannot_run "the simulator exited with $status"
fi
grep -q '^SCANSHIFT DONE' "$log" || cannot_run "the simulation did not reach its end, see $log"

# Compare each chain's output with its input
# The measured length is the shortest shift that turns the input into the
# output, or into its complement, from the first sample on which it holds.
python3 - check "$work" "$log" "$level" <<'PY'
import sys
import traceback

mode, work, log, level = sys.argv[1:5]


def main():
    # Read the trace, the patterns and the samples
    traced = {}
    outside = 0
    spares = 0
    for line in open(f"{work}/chains.txt"):
        fields = line.split(None, 5)
        if fields[0] == "outside":
            outside = int(fields[1])
            continue
        if fields[0] == "spares":
            spares = int(fields[1])
            continue
        index = int(fields[1])
        traced[index] = {"clock": fields[2], "flops": int(fields[3]), "inversions": int(fields[4]),
                         "problem": None if fields[5].strip() == "-" else fields[5].strip()}
    lines = open(f"{work}/stimulus.txt").read().split("\n")
    part = int(lines[0].split()[1])
    stream = {int(line.split()[0]): line.split()[1] for line in lines[1:] if line.strip()}
    count = len(stream)
    cycles = len(stream[0])
    samples = {}
    for line in open(log):
        if line.startswith("SAMPLE "):
            _, clock, cycle, value = line.split()
            samples.setdefault(clock, {})[int(cycle)] = value.lower()

    # Measure the shortest shift that makes the output the input, or its complement
    invert = str.maketrans("01", "10")
    passed = failed = 0
    for index in range(count):
        chain = traced[index]
        clock_samples = samples.get(chain["clock"], {})
        output = "".join(clock_samples.get(cycle, "?" * count)[count - 1 - index] for cycle in range(cycles))
        pattern = stream[index]
        measured = None
        for delay in range(0, part + 1):
            window = output[delay:]
            expected = pattern[:cycles - delay]
            if window == expected:
                measured = (delay, 0)
                break
            if window == expected.translate(invert):
                measured = (delay, 1)
                break
        unknown = len(output) - len(output.lstrip("xz"))
        reasons = []
        if chain["problem"]:
            reasons.append(chain["problem"])
        if measured is None:
            known = sum(character in "01" for character in output)
            reasons.append(f"the output never follows the input ({known} of {cycles} samples known, "
                           f"first {unknown} unknown)")
        elif not chain["problem"]:
            if measured[0] != chain["flops"]:
                reasons.append(f"shifted length {measured[0]} against {chain['flops']} traced flops")
            if measured[1] != chain["inversions"] % 2:
                reasons.append(f"output {'inverted' if measured[1] else 'true'} against {chain['inversions']} traced inversions")
        length = str(measured[0]) if measured else "none"
        polarity = ("inverted" if measured[1] else "true") if measured else "-"
        verdict = "FAIL" if reasons else "PASS"
        passed += verdict == "PASS"
        failed += verdict == "FAIL"
        print(f"scanshift: chain {index:2d} {chain['clock']:<9} traced {chain['flops']:3d} flops "
              f"{chain['inversions']:3d} inversions, shifted length {length:>4} {polarity:<8} {verdict}")
        for reason in reasons:
            print(f"scanshift:   {reason}")
    if outside:
        print(f"scanshift: {outside} scan flops lie in no chain")
    if spares:
        print(f"scanshift: {spares} spare scan flops lie in no chain, each tied and open as a listed spare")
    print(f"scanshift: {level} {passed} passed, {failed} failed")
    verdict = failed == 0 and passed == count and outside == 0
    print("PASS" if verdict else "FAIL")
    return 0 if verdict else 1


try:
    sys.exit(main())
except SystemExit:
    raise
except Exception:
    traceback.print_exc()
    sys.exit(2)
PY
status=$?
echo "scanshift: $level took $(( $(date +%s) - start )) s"
[ $status -le 1 ] || cannot_run "the comparison stopped with $status"
exit $status
