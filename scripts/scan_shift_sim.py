import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\.|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[(),{}=:\[\]]")
PORT = re.compile(r"\b(input|output|inout)\b\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICGx\d+_ASAP7_75t_\w+")

problems = []


def problem(text):
    problems.append(text)


def name_of(token):
    # escaped names keep their backslash, so \a[0] and the bit a[0] stay apart
    return token.rstrip()


# cell models
def read_models(paths):
    directions = {}
    sequential = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = {}
            for port in PORT.finditer(match[2]):
                pins[port[4]] = port[1]
            directions[match[1]] = pins
            if re.search(r"\balways", match[2]):
                sequential.add(match[1])
    return directions, sequential


# netlist
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.ports = []
        self.instances = {}
        self.assigns = []
        self.top = None
        for statement in text.split(";"):
            tokens = [name_of(token) for token in TOKEN.findall(statement)]
            if not tokens:
                continue
            if tokens[0] == "module":
                self.top = tokens[1]
            elif tokens[0] in ("input", "output", "inout"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                self.assigns.append((tokens[1], tokens[3]))
            elif tokens[0] in ("wire", "endmodule"):
                continue
            elif len(tokens) > 2 and tokens[2] == "(":
                self.instance(tokens)
            else:
                problem(f"unparsed netlist statement: {' '.join(tokens)[:100]}")

    def declare(self, tokens):
        if tokens[1] == "[":
            high, low, name = int(tokens[2]), int(tokens[4]), tokens[6]
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            self.ports.append((tokens[0], name, high, low, bits))
        else:
            self.ports.append((tokens[0], tokens[1], None, None, [tokens[1]]))

    def instance(self, tokens):
        cell, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                problem(f"unparsed connection on {name}: {' '.join(tokens[position:position + 4])}")
                return
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while depth > 0 or tokens[position] != ")":
                token = tokens[position]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token != ",":
                    nets.append(token)
                position += 1
            pins[pin] = nets
            position += 1
        self.instances[name] = (cell, pins)


def connect(netlist, directions):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for direction, _, _, _, bits in netlist.ports:
        for bit in bits:
            if direction == "input":
                drivers[bit].append(("port", bit))
    for target, source in netlist.assigns:
        drivers[target].append(("assign", source))
        loads[source].append(("assign", target))
    missing = set()
    for name, (cell, pins) in netlist.instances.items():
        if cell not in directions:
            missing.add(cell)
            continue
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                problem(f"{name} ({cell}) has no pin {pin}")
                continue
            for net in nets:
                if "'" in net:
                    continue
                if direction == "output":
                    drivers[net].append((name, pin))
                else:
                    loads[net].append((name, pin))
    for cell in sorted(missing):
        problem(f"no model for cell {cell}")
    for net, found in drivers.items():
        if len(found) > 1:
            text = ", ".join(f"{inst}/{pin}" for inst, pin in found)
            problem(f"net {net} has {len(found)} drivers: {text}")
    return drivers, loads


def single_output(directions, cell):
    return [pin for pin, direction in directions[cell].items() if direction == "output"][0]


def single_input(directions, cell):
    return [pin for pin, direction in directions[cell].items() if direction == "input"][0]


def source(netlist, directions, drivers, net):
    """The port that drives a net through buffers, inverters and clock gates, with inversions."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, inversions, f"net {net} has {len(found)} drivers"
        inst, pin = found[0]
        if inst == "port":
            return net, inversions, None
        if inst == "assign":
            net = pin
            continue
        cell, pins = netlist.instances[inst]
        if BUFFER.match(cell) or INVERTER.match(cell):
            inversions += 1 if INVERTER.match(cell) else 0
            net = pins[single_input(directions, cell)][0]
        elif CLOCK_GATE.fullmatch(cell):
            net = pins["CLK"][0]
        else:
            return None, inversions, f"net {net} comes from {inst} ({cell})"
    return None, inversions, f"net {net} is in a loop"


def followers(netlist, directions, loads, net, inversions=0):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inversions))
    for inst, pin in loads.get(net, []):
        if inst == "assign":
            found += followers(netlist, directions, loads, pin, inversions)
            continue
        cell, pins = netlist.instances[inst]
        if BUFFER.match(cell) or INVERTER.match(cell):
            output = pins.get(single_output(directions, cell), [])
            step = 1 if INVERTER.match(cell) else 0
            for next_net in output:
                found += followers(netlist, directions, loads, next_net, inversions + step)
        elif pin == "SI":
            found.append(("flop", inst, inversions))
    return found


# chains
def trace(netlist, directions, loads, chain_count, scan_cells):
    chains = []
    owner = {}
    for number in range(chain_count):
        flops = []
        inversions = 0
        net = f"scan_in[{number}]"
        while True:
            reached = followers(netlist, directions, loads, net)
            if len(reached) != 1:
                where = f"after {flops[-1]}" if flops else "at its input"
                text = ", ".join(item[1] for item in reached[:6]) or "nothing"
                problem(f"chain {number} {where} reaches {len(reached)} scan inputs or ports: {text}")
                break
            kind, name, steps = reached[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{number}]":
                    problem(f"chain {number} ends at {name}")
                break
            if name in owner:
                problem(f"chain {number} reaches {name} a second time (first on chain {owner[name]})")
                break
            owner[name] = number
            flops.append(name)
            cell, pins = netlist.instances[name]
            inversions += 1 if "QN" in pins else 0
            outputs = pins.get("QN") or pins.get("Q") or []
            if len(outputs) != 1:
                problem(f"chain {number}: {name} drives no net")
                break
            net = outputs[0]
        chains.append((flops, inversions % 2))
    loose = sorted(name for name in scan_cells if name not in owner)
    if loose:
        problem(f"{len(loose)} scan flops are on no chain, for example {' '.join(loose[:5])}")
    return chains


def check_controls(netlist, directions, drivers, chains, ring_chain):
    clock_cache = {}
    for number, (flops, _) in enumerate(chains):
        expected = "ring_clk" if number == ring_chain else "core_clk"
        wrong = []
        for flop in flops:
            net = netlist.instances[flop][1]["CLK"][0]
            if net not in clock_cache:
                clock_cache[net] = source(netlist, directions, drivers, net)
            port, inversions, error = clock_cache[net]
            if error or port != expected or inversions:
                wrong.append(f"{flop} ({error or port})")
        if wrong:
            problem(f"chain {number}: {len(wrong)} flops not on {expected}, for example {wrong[0]}")

    enable_cache = {}
    for name, (cell, pins) in netlist.instances.items():
        if not (cell.startswith("SDF") or CLOCK_GATE.fullmatch(cell)):
            continue
        net = (pins.get("SE") or [None])[0]
        if net is None:
            problem(f"{name} has no scan enable")
            continue
        if net not in enable_cache:
            enable_cache[net] = source(netlist, directions, drivers, net)
        port, inversions, error = enable_cache[net]
        if error or port != "scan_en" or inversions % 2:
            problem(f"{name} SE is not scan_en: {error or port}")


# testbench
def write_bench(path, netlist, chains, ring_chain):
    count = len(chains)
    lengths = [len(flops) for flops, _ in chains]
    bits = 2 * max(lengths)
    lines = [
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int BITS = {bits};",
        f"  localparam int CYCLES = {max(lengths) + bits + 3};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(invert) for _, invert in chains)}}};",
        f"  localparam int RING_CHAIN = {ring_chain};",
        "",
        "  logic core_clk = 1'b0;",
        "  logic ring_clk = 1'b0;",
        f"  wire [{count - 1}:0] scan_in;",
        f"  wire [{count - 1}:0] scan_out;",
        "  bit stream [CHAINS][BITS];",
        "  wire [31:0] error_count [CHAINS];",
        "  wire [31:0] compare_count [CHAINS];",
        "  wire [31:0] first_error [CHAINS];",
        "",
        "  // the clocks are asynchronous, so ring_clk has its own stimulus, offset from core_clk",
        "  always #5 core_clk = ~core_clk;",
        "  initial begin",
        "    #2.5;",
        "    forever #5 ring_clk = ~ring_clk;",
        "  end",
        "",
        f"  {netlist.top} dut (",
    ]
    connections = []
    for direction, name, high, low, _ in netlist.ports:
        if name in ("core_clk", "ring_clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name == "scan_en":
            connections.append("    .scan_en(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines += [",\n".join(connections), "  );", ""]
    lines += [
        "  // prbs23, one seed a chain",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      logic [22:0] state;",
        "      state = 23'h1 + 23'(chain * 104729);",
        "      for (int index = 0; index < BITS; index++) begin",
        "        stream[chain][index] = state[22];",
        "        state = {state[21:0], state[22] ^ state[17]};",
        "      end",
        "    end",
        "  end",
        "",
        "  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain",
        "    wire clock = chain == RING_CHAIN ? ring_clk : core_clk;",
        "    int shifts = 0;",
        "    int errors = 0;",
        "    int compared = 0;",
        "    int first = -1;",
        "    bit data = 1'b0;",
        "",
        "    assign scan_in[chain] = data;",
        "    assign error_count[chain] = errors;",
        "    assign compare_count[chain] = compared;",
        "    assign first_error[chain] = first;",
        "",
        "    initial begin",
        "      #1;",
        "      data = stream[chain][0];",
        "    end",
        "",
        "    always @(posedge clock) begin",
        "      shifts <= shifts + 1;",
        "    end",
        "",
        "    // after n edges the chain end holds the bit driven before edge n - LENGTH + 1",
        "    always @(negedge clock) begin",
        "      if (shifts >= LENGTH[chain] && shifts < LENGTH[chain] + BITS) begin",
        "        compared <= compared + 1;",
        "        if (scan_out[chain] != (stream[chain][shifts - LENGTH[chain]] ^ INVERT[chain])) begin",
        "          errors <= errors + 1;",
        "          if (first < 0) begin",
        "            first <= shifts;",
        "          end",
        "        end",
        "      end",
        "      data <= shifts < BITS ? stream[chain][shifts] : 1'b0;",
        "    end",
        "  end",
        "",
        "  initial begin",
        "    int failed;",
        "    string clock_name;",
        "    string polarity;",
        "    failed = 0;",
        "    #(CYCLES * 10);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      clock_name = chain == RING_CHAIN ? \"ring_clk\" : \"core_clk\";",
        "      polarity = INVERT[chain] ? \"inverted\" : \"true\";",
        "      if (error_count[chain] == 0 && compare_count[chain] == BITS) begin",
        "        $display(\"PASS chain %0d: %0d flops on %s, %0d bits, output %s\", chain, LENGTH[chain], clock_name,",
        "                 compare_count[chain], polarity);",
        "      end else begin",
        "        failed++;",
        "        $display(\"FAIL chain %0d: %0d flops on %s, %0d of %0d bits wrong, first after %0d shifts\", chain,",
        "                 LENGTH[chain], clock_name, error_count[chain], compare_count[chain], $signed(first_error[chain]));",
        "      end",
        "    end",
        "    if (failed != 0) begin",
        "      $fatal(1, \"FAIL scan_shift: %0d of %0d chains\", failed, CHAINS);",
        "    end",
        "    $display(\"PASS scan_shift: %0d chains\", CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("// generated by scripts/scan_shift_sim.py\n" + "\n".join(lines) + "\n")


def write_models(path, netlist, directions):
    """Models that Liberty leaves out: clock gates and cells without pins."""
    written = []
    for cell in sorted({cell for cell, _ in netlist.instances.values()} - set(directions)):
        if CLOCK_GATE.fullmatch(cell):
            written += [
                f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                "  logic enable;",
                "  always_latch begin",
                "    if (!CLK) begin",
                "      enable = ENA | SE;",
                "    end",
                "  end",
                "  assign GCLK = CLK & enable;",
                "endmodule",
                "",
            ]
        elif all(not pins for name, (used, pins) in netlist.instances.items() if used == cell):
            written += [f"module {cell} ();", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("// generated by scripts/scan_shift_sim.py\n" + "\n".join(written))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--extra-models", required=True)
    parser.add_argument("--bench", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    directions, sequential = read_models(arguments.models)
    macros, _ = read_models(arguments.macros)
    directions.update(macros)
    write_models(arguments.extra_models, netlist, directions)
    extra, _ = read_models([arguments.extra_models])
    directions.update(extra)
    drivers, loads = connect(netlist, directions)

    scan_in = [port for port in netlist.ports if port[1] == "scan_in"]
    if not scan_in or problems:
        for text in problems or ["the netlist has no scan_in port"]:
            print(f"error: {text}")
        print("FAIL scan_shift: netlist")
        return 1
    chain_count = len(scan_in[0][4])
    ring_chain = chain_count - 1

    scan_cells = set()
    for name, (cell, _) in netlist.instances.items():
        if cell.startswith("SDF"):
            scan_cells.add(name)
        elif cell in sequential:
            problem(f"{name} ({cell}) is not a scan flop")
    chains = trace(netlist, directions, loads, chain_count, scan_cells)
    check_controls(netlist, directions, drivers, chains, ring_chain)

    for number, (flops, invert) in enumerate(chains):
        print(f"chain {number}: {len(flops)} flops, output {'inverted' if invert else 'true'}")
    print(f"scan flops {len(scan_cells)}, on chains {sum(len(flops) for flops, _ in chains)}")
    if problems:
        for text in problems[:40]:
            print(f"error: {text}")
        if len(problems) > 40:
            print(f"error: {len(problems) - 40} more")
        print("FAIL scan_shift: chain structure")
        return 1
    write_bench(arguments.bench, netlist, chains, ring_chain)
    return 0


if __name__ == "__main__":
    sys.exit(main())
