#!/usr/bin/env python3
import json
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[bBhHdDoO]\s*[0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
SCAN_PORTS = ["clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en", "scan_in", "scan_out"]


class NetlistError(Exception):
    pass


# NETLIST READER
class Reader:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = self.scan()
        self.look = next(self.tokens)

    def scan(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail(position, "unparsed text %r" % self.text[position:position + 20])
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            yield kind, match.group(), match.start()
        if position != len(self.text):
            self.fail(position, "unparsed text %r" % self.text[position:position + 20])
        yield "end", "", position

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def take(self, value=None, kind=None):
        token = self.look
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(token[2], "expected %s, found %r" % (value or kind, token[1]))
        self.look = next(self.tokens)
        return token[1]

    def peek(self, value):
        return self.look[1] == value

    def identifier(self):
        kind, value, position = self.look
        if kind == "name":
            return self.take()
        if kind == "escaped":
            self.take()
            body = value[1:]
            return body if SIMPLE_NAME.match(body) else "\\" + body
        self.fail(position, "expected a name, found %r" % value)

    def integer(self):
        kind, value, position = self.look
        if kind != "number" or "'" in value:
            self.fail(position, "expected an integer, found %r" % value)
        self.take()
        return int(value)

    def range(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low


def bit_span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1)) if bit.endswith("]") else 0


def constant_bits(text, position, reader):
    width, value = re.sub(r"\s", "", text).split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(width)
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        if re.search(r"[xz]", digits):
            reader.fail(position, "unparsed constant %s" % text)
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(digit * bits_per_digit if digit in "xz" else bin(int(digit, 16))[2:].zfill(bits_per_digit)
                       for digit in digits)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["1'b" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        reader = Reader(Path(path).read_text(), path)
        self.vectors = {}
        self.ports = []
        self.directions = {}
        self.instances = []
        self.assigns = []

        reader.take("module")
        self.top = reader.identifier()
        header = []
        if reader.peek("#"):
            reader.fail(reader.look[2], "module parameters are not expected in a netlist")
        reader.take("(")
        while not reader.peek(")"):
            header.append(reader.identifier())
            if not reader.peek(")"):
                reader.take(",")
        reader.take(")")
        reader.take(";")

        while not reader.peek("endmodule"):
            kind, word, position = reader.look
            if word in ("input", "output", "inout", "wire"):
                self.declaration(reader)
            elif word == "assign":
                reader.take()
                left = self.expression(reader)
                reader.take("=")
                right = self.expression(reader)
                reader.take(";")
                if len(left) != len(right):
                    reader.fail(position, "assign of %d bits from %d bits" % (len(left), len(right)))
                self.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped") and word not in ("module", "reg", "parameter", "localparam",
                                                              "always", "initial", "generate", "supply0",
                                                              "supply1", "tri"):
                self.instance(reader)
            else:
                reader.fail(position, "unparsed construct %r" % word)
        reader.take("endmodule")
        if reader.look[0] != "end":
            reader.fail(reader.look[2], "more than one module in a flat netlist")

        missing = [name for name in header if name not in self.directions]
        if missing:
            raise NetlistError("ports without a direction: %s" % " ".join(missing[:5]))
        self.ports = [(name, self.directions[name]) for name in header]

    def declaration(self, reader):
        direction = reader.take()
        span = reader.range() if reader.peek("[") else None
        while True:
            name = reader.identifier()
            if span:
                self.vectors[name] = span
            if direction != "wire":
                self.directions[name] = direction
            if reader.peek(";"):
                break
            reader.take(",")
        reader.take(";")

    def expression(self, reader):
        kind, value, position = reader.look
        if value == "{":
            reader.take()
            if reader.look[0] == "number" and "'" not in reader.look[1]:
                count = reader.integer()
                inner = self.expression(reader)
                reader.take("}")
                return inner * count
            bits = self.expression(reader)
            while reader.peek(","):
                reader.take()
                bits += self.expression(reader)
            reader.take("}")
            return bits
        if kind == "number":
            reader.take()
            if "'" not in value:
                reader.fail(position, "unsized constant %s" % value)
            return constant_bits(value, position, reader)
        name = reader.identifier()
        if reader.peek("["):
            reader.take()
            high = reader.integer()
            low = high
            if reader.peek(":"):
                reader.take()
                low = reader.integer()
            reader.take("]")
            return ["%s[%d]" % (name, index) for index in bit_span(high, low)]
        if name in self.vectors:
            return ["%s[%d]" % (name, index) for index in bit_span(*self.vectors[name])]
        return [name]

    def instance(self, reader):
        cell = reader.identifier()
        if reader.peek("#"):
            reader.fail(reader.look[2], "parameter override on %s" % cell)
        name = reader.identifier()
        reader.take("(")
        pins = {}
        while not reader.peek(")"):
            if not reader.peek("."):
                reader.fail(reader.look[2], "connection by position on %s" % name)
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            pins[pin] = [] if reader.peek(")") else self.expression(reader)
            reader.take(")")
            if not reader.peek(")"):
                reader.take(",")
        reader.take(")")
        reader.take(";")
        self.instances.append((cell, name, pins))

    def port_bits(self, name):
        if name in self.vectors:
            return ["%s[%d]" % (name, index) for index in bit_span(*self.vectors[name])]
        return [name]


# CELL PINS
def read_cell_pins(kit_files, model_files):
    cells = {}
    module = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
    for path in kit_files:
        for name, _, body in module.findall(Path(path).read_text()):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            cells[name] = pins
    for path in model_files:
        for name, header, _ in module.findall(Path(path).read_text()):
            cells[name] = {pin: direction for direction, pin in re.findall(
                r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header)}
    return cells


def resolve_cell(cells, cell):
    if cell in cells:
        return cells[cell]
    flavour = FLAVOUR.match(cell)
    if flavour and flavour.group(1) + "R" in cells:
        return cells[flavour.group(1) + "R"]
    return None


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def role(cell):
    base = base_name(cell)
    if re.match(r"(BUFx|HB\d)", base):
        return "buffer"
    if re.match(r"(INVx|CKINV)", base):
        return "inverter"
    if re.match(r"SDF[HL]x", base):
        return "scan"
    if re.match(r"ICGx", base):
        return "gate"
    if re.match(r"(DFF|DHL|DLL)", base):
        return "flop"
    return "logic"


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.driver = {}
        unknown = sorted({cell for cell, _, _ in netlist.instances if resolve_cell(cells, cell) is None})
        if unknown:
            raise NetlistError("no model for cell %s" % ", ".join(unknown[:8]))

        for name, direction in netlist.ports:
            if direction == "input":
                for bit in netlist.port_bits(name):
                    self.drive(bit, ("port", bit))
            elif direction != "output":
                raise NetlistError("port %s is %s" % (name, direction))
        for index, (cell, name, pins) in enumerate(netlist.instances):
            directions = resolve_cell(cells, cell)
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError("cell %s (%s) has no pin %s" % (name, cell, pin))
                if directions[pin] == "output":
                    for position, bit in enumerate(reversed(bits)):
                        if not bit.startswith("1'b"):
                            self.drive(bit, ("cell", index, pin, position))
        for left, right in netlist.assigns:
            self.drive(left, ("alias", right))

    def drive(self, bit, source):
        if bit in self.driver:
            self.driver[bit] = ("multiple", bit)
        else:
            self.driver[bit] = source

    def describe(self, index):
        cell, name, _ = self.netlist.instances[index]
        return "%s (%s)" % (name, cell)

    def trace_pin(self, index, pin, through_gates=False):
        bits = self.netlist.instances[index][2].get(pin)
        if not bits:
            return ("open", "pin %s of %s" % (pin, self.describe(index)), None, 0)
        return self.trace(bits[0], through_gates)

    def trace(self, bit, through_gates=False):
        inversions = 0
        for _ in range(10000):
            if bit.startswith("1'b"):
                return ("constant", bit, None, inversions)
            source = self.driver.get(bit)
            if source is None:
                return ("undriven", bit, None, inversions)
            if source[0] in ("port", "multiple"):
                return (source[0], bit, None, inversions)
            if source[0] == "alias":
                bit = source[1]
                continue
            _, index, pin, _ = source
            cell, _, pins = self.netlist.instances[index]
            kind = role(cell)
            if kind in ("buffer", "inverter") and pin == "Y":
                inversions += kind == "inverter"
                through = "A"
            elif kind == "gate" and pin == "GCLK" and through_gates:
                through = "CLK"
            else:
                return ("cell", index, pin, inversions)
            if not pins.get(through):
                return ("open", "pin %s of %s" % (through, self.describe(index)), None, inversions)
            bit = pins[through][0]
        return ("loop", bit, None, inversions)

    def explain(self, source):
        if source[0] == "cell":
            return "pin %s of %s" % (source[2], self.describe(source[1]))
        if source[0] == "open":
            return "unconnected " + source[1]
        return "%s net %s" % (source[0], source[1])


# CHAIN TRACE
def trace_chains(design):
    netlist = design.netlist
    problems = []
    for port in SCAN_PORTS:
        if port not in dict(netlist.ports):
            raise NetlistError("port %s missing" % port)
    inputs = sorted(netlist.port_bits("scan_in"), key=bit_index)
    outputs = sorted(netlist.port_bits("scan_out"), key=bit_index)
    if len(inputs) != len(outputs):
        raise NetlistError("scan_in has %d bits and scan_out %d" % (len(inputs), len(outputs)))

    # Scan flop predecessors
    scan_flops = [index for index, (cell, _, _) in enumerate(netlist.instances) if role(cell) == "scan"]
    following = {}
    heads = {bit: [] for bit in inputs}
    stray = 0
    for index in scan_flops:
        source = design.trace_pin(index, "SI")
        if source[0] == "cell" and role(netlist.instances[source[1]][0]) == "scan" and source[2] == "QN":
            following.setdefault(source[1], []).append((index, source[3]))
        elif source[0] == "port" and source[1] in heads:
            heads[source[1]].append((index, source[3]))
        else:
            stray += 1
            if stray <= 10:
                problems.append("scan input of %s comes from %s" % (design.describe(index), design.explain(source)))
    if stray > 10:
        problems.append("%d more scan inputs come from outside a chain" % (stray - 10))

    for chain, bit in enumerate(outputs):
        source = design.trace(bit)
        if source[0] == "cell" and role(netlist.instances[source[1]][0]) == "scan" and source[2] == "QN":
            following.setdefault(source[1], []).append((("out", chain), source[3]))
        else:
            problems.append("scan_out[%d] comes from %s" % (chain, design.explain(source)))

    # Clocks
    clocks = {}
    for index in scan_flops:
        cell = netlist.instances[index][0]
        source = design.trace_pin(index, "CLK", through_gates=True)
        if source[0] != "port":
            problems.append("clock of %s comes from %s" % (design.describe(index), design.explain(source)))
            clocks[index] = "unknown"
            continue
        falling = (source[3] + base_name(cell).startswith("SDFL")) % 2
        clocks[index] = ("~" if falling else "") + source[1]

    # Walk each chain
    membership = {}
    chains = []
    for chain, bit in enumerate(inputs):
        members = []
        inversions = 0
        status = "ok"
        step = heads[bit]
        while True:
            if len(step) != 1:
                where = "scan_in[%d]" % chain if not members else design.describe(members[-1])
                if not step:
                    status = "broken after %s" % where
                else:
                    status = "forks at %s into %d scan inputs" % (where, len(step))
                break
            target, path_inversions = step[0]
            inversions += path_inversions
            if isinstance(target, tuple):
                if target[1] != chain:
                    status = "ends at scan_out[%d]" % target[1]
                break
            if target in membership and membership[target] == chain:
                status = "loops back to %s" % design.describe(target)
                break
            members.append(target)
            if target in membership:
                problems.append("%s is on chains %d and %d" % (design.describe(target), membership[target], chain))
            membership[target] = chain
            inversions += 1
            step = following.get(target, [])
        used = sorted({clocks[index] for index in members})
        if status == "ok" and len(used) > 1:
            tally = ", ".join("%s %d" % (clock, sum(clocks[i] == clock for i in members)) for clock in used)
            status = "mixes clocks (%s)" % tally
        if status != "ok":
            problems.append("chain %d %s" % (chain, status))
        chains.append({
            "chain": chain,
            "length": len(members),
            "clock": "/".join(used) or "none",
            "inverted": inversions % 2,
            "first": netlist.instances[members[0]][1] if members else "",
            "last": netlist.instances[members[-1]][1] if members else "",
            "status": status,
        })

    missing = [index for index in scan_flops if index not in membership]
    if missing:
        names = ", ".join(netlist.instances[index][1] for index in missing[:5])
        problems.append("%d scan flops on no chain (%s%s)" % (len(missing), names, ", ..." if len(missing) > 5 else ""))

    others = {}
    for cell, _, _ in netlist.instances:
        if role(cell) == "flop":
            others[cell] = others.get(cell, 0) + 1
    return chains, problems, len(scan_flops), others


# TESTBENCH
def write_bench(netlist, work, cycles, seed):
    count = len(netlist.port_bits("scan_in"))
    generator = random.Random(seed)
    pattern = ["".join(generator.choice("01") for _ in range(count)) for _ in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(pattern) + "\n")

    held_high = ("rst_n", "presetn", "test_mode", "scan_en")
    connections = []
    for name, direction in netlist.ports:
        width = len(netlist.port_bits(name))
        if name in ("clk", "pclk"):
            value = "shift_clock"
        elif name in held_high:
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "%d'd0" % width
        else:
            value = ""
        connections.append("    .%s(%s)" % (name, value))

    bench = """`timescale 1ns/1ps
module scan_shift_tb;

  reg shift_clock;
  reg [{msb}:0] scan_in;
  wire [{msb}:0] scan_out;
  reg [{msb}:0] pattern [0:{last}];
  integer cycle;
  integer samples;

  {top} dut (
{connections}
  );

  // Sample before each rising edge, then present the next bit
  initial begin
    $readmemb("{work}/pattern.txt", pattern);
    samples = $fopen("{work}/samples.txt", "w");
    shift_clock = 1'b0;
    scan_in = {count}'d0;
    #5;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      $fwrite(samples, "%b\\n", scan_out);
      scan_in = pattern[cycle];
      #5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    $fwrite(samples, "%b\\n", scan_out);
    $fclose(samples);
    $display("shift done after %0d cycles", {cycles});
    $finish;
  end

endmodule
""".format(msb=count - 1, last=cycles - 1, top=netlist.top, connections=",\n".join(connections),
           work=work.resolve(), count=count, cycles=cycles)
    (work / "scan_shift_tb.v").write_text(bench)


# COMMANDS
def trace_command(netlist_path, work, kit_files, model_files):
    work = Path(work)
    try:
        netlist = Netlist(netlist_path)
        design = Design(netlist, read_cell_pins(kit_files, model_files))
        chains, problems, flops, others = trace_chains(design)
    except (NetlistError, OSError) as error:
        print("netlist: %s" % error)
        return 1

    print("netlist: %d cells, %d scan flops, %d chains" % (len(netlist.instances), flops, len(chains)))
    for cell, number in sorted(others.items()):
        print("not scanned: %d %s" % (number, cell))
    longest = max(chain["length"] for chain in chains)
    cycles = longest + 64
    summary = {"cycles": cycles, "chains": chains}
    (work / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    if problems:
        for chain in chains:
            print(chain_line(chain, chain["status"]))
        for problem in problems:
            print("trace: %s" % problem)
        return 1
    write_bench(netlist, work, cycles, seed=7)
    return 0


def chain_line(chain, verdict):
    return "chain %2d  %-5s %6d flops  %-9s  %s" % (
        chain["chain"], chain["clock"], chain["length"],
        "inverted" if chain["inverted"] else "direct", verdict)


def check_command(work):
    work = Path(work)
    summary = json.loads((work / "chains.json").read_text())
    pattern = (work / "pattern.txt").read_text().split()
    cycles = summary["cycles"]
    path = work / "samples.txt"
    samples = path.read_text().split() if path.exists() else []
    if len(samples) != cycles + 1:
        print("simulation: %d samples of %d" % (len(samples), cycles + 1))
        return 1

    failed = 0
    width = len(pattern[0])
    for chain in summary["chains"]:
        column = width - 1 - chain["chain"]
        length = chain["length"]
        trace = [line[column] for line in samples]
        first = next((shift for shift, value in enumerate(trace) if value in "01"), None)
        wrong = [shift for shift in range(length, cycles + 1)
                 if trace[shift] != str(int(pattern[shift - length][column]) ^ chain["inverted"])]
        checked = cycles + 1 - length
        if first == length and not wrong:
            verdict = "first bit after %d shifts, %d bits match" % (first, checked)
        else:
            failed += 1
            seen = "never" if first is None else "after %d shifts" % first
            verdict = "first bit %s, %d of %d bits wrong (FAIL)" % (seen, len(wrong), checked)
        print(chain_line(chain, verdict))
    return 1 if failed else 0


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "trace":
        files = sys.argv[4:]
        kit = [path for path in files if not path.endswith(".sv")]
        models = [path for path in files if path.endswith(".sv")]
        return trace_command(sys.argv[2], sys.argv[3], kit, models)
    if len(sys.argv) == 3 and sys.argv[1] == "check":
        return check_command(sys.argv[2])
    print("usage: scan_chains.py trace NETLIST WORK CELL_FILES... | check WORK")
    return 2


if __name__ == "__main__":
    sys.exit(main())
