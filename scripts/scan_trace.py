import argparse
import json
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_")                 # flow/spares.tcl's cells, on no chain
PATTERN_MARGIN = 64


class ParseError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{source}:{line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value))
        position = match.end()
    return tokens


def statements(tokens):
    current = []
    for token in tokens:
        if token == ("name", "endmodule"):
            if current:
                raise ParseError(f"statement without a semicolon before endmodule: {current[:6]}")
            yield [token]
        elif token == ("symbol", ";"):
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise ParseError(f"text after the last statement: {current[:6]}")


# EXPRESSIONS
# A connection is a net, a bit of a bus, a constant or a concatenation.
def parse_expression(tokens, index):
    kind, value = tokens[index]
    if kind == "constant":
        return ("constant", value), index + 1
    if kind == "name":
        if index + 1 < len(tokens) and tokens[index + 1] == ("symbol", "["):
            if tokens[index + 2][0] != "number" or tokens[index + 3] != ("symbol", "]"):
                raise ParseError(f"unsupported select on {value}")
            return ("net", f"{value}[{tokens[index + 2][1]}]"), index + 4
        return ("net", value), index + 1
    if (kind, value) == ("symbol", "{"):
        parts = []
        index += 1
        while True:
            part, index = parse_expression(tokens, index)
            parts.append(part)
            if tokens[index] == ("symbol", "}"):
                return ("concat", parts), index + 1
            if tokens[index] != ("symbol", ","):
                raise ParseError(f"expected , or }} in a concatenation, found {tokens[index][1]}")
            index += 1
    raise ParseError(f"unexpected {value} in a connection")


def expression_net(expression):
    return expression[1] if expression[0] == "net" else None


def expression_nets(expression):
    if expression is None or expression[0] == "constant":
        return []
    if expression[0] == "concat":
        return [net for part in expression[1] for net in expression_nets(part)]
    return [expression[1]]


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        tokens = tokenize(text, path)
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = []
        self.header = None
        self.declarations = []
        modules = 0
        ended = False
        for statement in statements(tokens):
            head = statement[0]
            if head == ("name", "module"):
                modules += 1
                if modules > 1:
                    raise ParseError(f"{path}: more than one module; a flat netlist is expected")
                self.name = statement[1][1]
                self.header = statement
            elif head == ("name", "endmodule"):
                ended = True
            elif head[1] in ("input", "output", "inout", "wire"):
                self.declaration(statement)
            elif head == ("name", "assign"):
                self.assignment(statement)
            elif head[0] == "name" and len(statement) > 2:
                self.instance(statement)
            else:
                raise ParseError(f"{path}: unrecognized statement {' '.join(v for _, v in statement[:6])}")
        if self.header is None or not ended:
            raise ParseError(f"{path}: no complete module")

    def declaration(self, statement):
        self.declarations.append(statement)
        direction = statement[0][1]
        index = 1
        width = None
        if statement[index] == ("symbol", "["):
            if statement[index + 1][0] != "number" or statement[index + 3][0] != "number":
                raise ParseError(f"{self.path}: unsupported range in {direction} declaration")
            width = (int(statement[index + 1][1]), int(statement[index + 3][1]))
            index += 5
        names = [value for kind, value in statement[index:] if kind == "name"]
        for name in names:
            if direction == "wire":
                continue
            self.ports[name] = direction
            if width is not None:
                self.buses[name] = width

    def assignment(self, statement):
        equal = statement.index(("symbol", "="))
        target, end = parse_expression(statement, 1)
        source, stop = parse_expression(statement, equal + 1)
        if end != equal or stop != len(statement) or target[0] != "net":
            raise ParseError(f"{self.path}: unsupported assign statement")
        self.aliases.append((target[1], source))

    def instance(self, statement):
        cell = statement[0][1]
        index = 1
        if statement[index] == ("symbol", "#"):
            raise ParseError(f"{self.path}: parameterized instance of {cell}")
        name = statement[index][1]
        index += 1
        if statement[index] != ("symbol", "("):
            raise ParseError(f"{self.path}: expected ( after instance {name}")
        index += 1
        pins = {}
        while statement[index] != ("symbol", ")"):
            if statement[index] != ("symbol", "."):
                raise ParseError(f"{self.path}: instance {name} uses ordered connections")
            pin = statement[index + 1][1]
            if statement[index + 2] != ("symbol", "("):
                raise ParseError(f"{self.path}: malformed pin {pin} of {name}")
            index += 3
            if statement[index] == ("symbol", ")"):
                pins[pin] = None
                index += 1
            else:
                pins[pin], index = parse_expression(statement, index)
                if statement[index] != ("symbol", ")"):
                    raise ParseError(f"{self.path}: malformed pin {pin} of {name}")
                index += 1
            if statement[index] == ("symbol", ","):
                index += 1
        if index + 1 != len(statement):
            raise ParseError(f"{self.path}: text after instance {name}")
        if name in self.instances:
            raise ParseError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = {"cell": cell, "pins": pins}

    def connection(self, expression):
        kind, value = expression
        if kind == "constant":
            return value
        if kind == "concat":
            return "{" + ", ".join(self.connection(part) for part in value) + "}"
        bit = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]", value)
        if bit and bit.group(1) in self.buses:
            return value
        return write_name(value)

    def write(self, path, dropped):
        lines = [" ".join(value if kind != "name" else write_name(value) for kind, value in self.header) + ";"]
        for statement in self.declarations:
            lines.append(" " + " ".join(value if kind != "name" else write_name(value)
                                        for kind, value in statement) + ";")
        for target, source in self.aliases:
            lines.append(f" assign {self.connection(('net', target))} = {self.connection(source)};")
        for name, instance in self.instances.items():
            if instance["cell"] in dropped:
                continue
            pins = ", ".join(f".{pin}({self.connection(expression) if expression else ''})"
                             for pin, expression in instance["pins"].items())
            lines.append(f" {instance['cell']} {write_name(name)} ({pins});")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


def write_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# CELL MODELS
# Pin directions come from the simulation models, so that the trace and the
# simulation agree on what drives each net.
def read_models(paths):
    directions = {}
    for path in paths:
        module = None
        for statement in statements(tokenize(Path(path).read_text(), path)):
            head = statement[0]
            if head == ("name", "module"):
                module = statement[1][1]
                directions[module] = {}
            elif head == ("name", "endmodule"):
                module = None
            elif module is not None and head[1] in ("input", "output", "inout"):
                for kind, value in statement[1:]:
                    if kind == "name" and value not in ("wire", "reg", "logic"):
                        directions[module][value] = head[1]
    return directions


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.loads = {}
        self.drivers = {}
        for name, instance in netlist.instances.items():
            pins = directions[instance["cell"]]
            for pin, expression in instance["pins"].items():
                if pin not in pins:
                    raise ParseError(f"instance {name} of {instance['cell']} has no pin {pin}")
                for net in expression_nets(expression):
                    if pins[pin] == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.alias_of = {}
        for target, source in netlist.aliases:
            net = expression_net(source)
            if net is not None:
                self.alias_of.setdefault(net, []).append(target)

    def output_net(self, name):
        instance = self.netlist.instances[name]
        outputs = [pin for pin, expression in instance["pins"].items()
                   if self.directions[instance["cell"]].get(pin) == "output"]
        if len(outputs) != 1:
            return None
        return expression_net(instance["pins"][outputs[0]]) if instance["pins"][outputs[0]] else None

    def stops(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        seen = set()
        work = [(net, 0)]
        while work:
            net, parity = work.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, parity))
            for alias in self.alias_of.get(net, []):
                work.append((alias, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.netlist.instances[name]["cell"]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, parity))
                elif BUFFER.match(cell):
                    work.append((self.output_net(name), parity))
                elif INVERTER.match(cell):
                    work.append((self.output_net(name), parity ^ 1))
        return found

    def clock_port(self, name):
        """Follows a clock pin back through buffers, inverters and clock gates to its port."""
        net = expression_net(self.netlist.instances[name]["pins"].get("CLK") or ("constant", ""))
        for _ in range(64):
            if net is None:
                return None
            if self.netlist.ports.get(net) == "input":
                return net
            sources = [source for target, source in self.netlist.aliases if target == net]
            if sources:
                net = expression_net(sources[0])
                continue
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver = drivers[0][0]
            cell = self.netlist.instances[driver]["cell"]
            if CLOCK_GATE.match(cell):
                pin = "CLK"
            elif BUFFER.match(cell) or INVERTER.match(cell):
                pin = "A"
            else:
                return None
            net = expression_net(self.netlist.instances[driver]["pins"].get(pin) or ("constant", ""))
        return None


# TRACE
def flop_output(instance):
    for pin, inverting in (("QN", 1), ("Q", 0)):
        if instance["pins"].get(pin):
            return expression_net(instance["pins"][pin]), inverting
    return None, 0


def trace(netlist, graph, chains):
    results = []
    on_chain = {}
    for chain in range(chains):
        result = {"chain": chain, "flops": [], "parity": 0, "clocks": [], "error": None}
        results.append(result)
        net = f"scan_in[{chain}]"
        while True:
            stops = graph.stops(net)
            if not stops:
                result["error"] = f"stops after {len(result['flops'])} flops at net {net}"
                break
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:3])
                result["error"] = f"net {net} after {len(result['flops'])} flops feeds {len(stops)} scan inputs ({names})"
                break
            kind, name, parity = stops[0]
            result["parity"] ^= parity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    result["error"] = f"ends at {name}"
                break
            if name in on_chain:
                result["error"] = f"meets {name} a second time (first on chain {on_chain[name]})"
                break
            on_chain[name] = chain
            result["flops"].append(name)
            net, inverting = flop_output(netlist.instances[name])
            result["parity"] ^= inverting
            if net is None:
                result["error"] = f"flop {name} has no output connected"
                break
        clocks = sorted({str(graph.clock_port(name)) for name in result["flops"]})
        result["clocks"] = clocks
        expected = expected_clock(chain, chains)
        if result["error"] is None and clocks != [expected]:
            result["error"] = f"clocked by {', '.join(clocks)}, not {expected}"
    scan_flops = sorted(name for name, instance in netlist.instances.items()
                        if SCAN_FLOP.match(instance["cell"]) and not SPARE.match(name))
    unchained = [{"flop": name, "clock": graph.clock_port(name)} for name in scan_flops if name not in on_chain]
    return results, unchained


def short_chains(results, unchained):
    # Used only to name the chain that lost a flop. The stitch gives the
    # chains of one clock equal shares in order, so such a chain falls short
    # of its share.
    short = {}
    for clock in sorted({str(entry["clock"]) for entry in unchained}):
        members = [result for result in results if result["clocks"] == [clock] and not result["error"]]
        if len(members) != sum(1 for result in results if expected_clock(result["chain"], len(results)) == clock):
            continue
        total = sum(len(result["flops"]) for result in members) + \
            sum(1 for entry in unchained if str(entry["clock"]) == clock)
        for index, result in enumerate(members):
            share = (index + 1) * total // len(members) - index * total // len(members)
            if len(result["flops"]) < share:
                short[result["chain"]] = share
    return short


def expected_clock(chain, chains):
    return "clk_csr" if chain == chains - 1 else "clk"


# FAULTS
def read_fault(path):
    fault = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        key, _, value = line.partition(" ")
        fault[key] = value.strip()
    for key in ("fault", "chain", "flop"):
        if key not in fault:
            raise ParseError(f"{path}: no '{key}' line")
    if fault["fault"] not in ("break", "skip", "hold"):
        raise ParseError(f"{path}: unknown fault '{fault['fault']}'")
    return fault


def apply_fault(netlist, results, fault):
    chain = int(fault["chain"])
    position = int(fault["flop"])
    flops = results[chain]["flops"]
    if results[chain]["error"] or not 1 <= position <= len(flops):
        raise ParseError(f"fault names flop {position} of chain {chain}, which has {len(flops)} traced flops")
    target = netlist.instances[flops[position - 1]]
    kind = fault["fault"]

    # Scan input tied low
    if kind == "break":
        target["pins"]["SI"] = ("constant", "1'b0")

    # Next flop fed from this flop's scan input, which is tied low
    elif kind == "skip":
        if position == len(flops):
            raise ParseError("a skipped flop must have a flop after it")
        following = netlist.instances[flops[position]]
        following["pins"]["SI"] = target["pins"]["SI"]
        target["pins"]["SI"] = ("constant", "1'b0")

    # Scan enable of one flop held low
    elif kind == "hold":
        target["pins"]["SE"] = ("constant", "1'b0")
    return f"{kind} at flop {position} of chain {chain} ({flops[position - 1]})"


# PREPARE
def prepare(arguments):
    netlist = Netlist(arguments.netlist)
    directions = read_models(arguments.models)
    dropped = {instance["cell"] for instance in netlist.instances.values() if PHYSICAL_ONLY.match(instance["cell"])}
    for name in [name for name, instance in netlist.instances.items() if instance["cell"] in dropped]:
        del netlist.instances[name]
    missing = sorted({instance["cell"] for instance in netlist.instances.values()} - set(directions))
    if missing:
        raise ParseError(f"no simulation model for {len(missing)} cells: {', '.join(missing[:8])}")
    if netlist.buses.get("scan_in") != (arguments.chains - 1, 0) or \
            netlist.buses.get("scan_out") != (arguments.chains - 1, 0):
        raise ParseError(f"scan_in and scan_out are not [{arguments.chains - 1}:0]")

    out = Path(arguments.outdir)
    fault_note = None
    if arguments.fault:
        fault = read_fault(arguments.fault)
        results, _ = trace(netlist, Graph(netlist, directions), arguments.chains)
        fault_note = apply_fault(netlist, results, fault)
    netlist.write(out / "scan_netlist.v", dropped)

    results, unchained = trace(netlist, Graph(netlist, directions), arguments.chains)
    longest = max(len(result["flops"]) for result in results)
    cycles = longest + PATTERN_MARGIN
    generator = random.Random(arguments.seed)
    words = [generator.getrandbits(arguments.chains) for _ in range(cycles)]
    width = (arguments.chains + 3) // 4
    (out / "pattern.hex").write_text("".join(f"{word:0{width}x}\n" for word in words))
    expected = {
        "netlist": str(arguments.netlist),
        "fault": fault_note,
        "cycles": cycles,
        "seed": arguments.seed,
        "dropped_cells": sorted(dropped),
        "unchained": unchained,
        "chains": results,
    }
    (out / "chains.json").write_text(json.dumps(expected, indent=1) + "\n")
    print(cycles)


# COMPARE
def stream(words, chain):
    return [(word >> chain) & 1 for word in words]


def best_match(pattern, observed):
    """Delay and polarity at which the observed stream follows the pattern, if any."""
    cycles = len(pattern)
    for delay in range(cycles - 32 + 1):
        for polarity in (0, 1):
            if all(observed[cycle] == pattern[cycle - delay] ^ polarity for cycle in range(delay, cycles)):
                return delay, polarity
    return None


def compare(arguments):
    out = Path(arguments.outdir)
    expected = json.loads((out / "chains.json").read_text())
    cycles = expected["cycles"]
    pattern = [int(line, 16) for line in (out / "pattern.hex").read_text().split()]
    observed_lines = (out / "observed.hex").read_text().split()
    if len(observed_lines) != cycles or len(pattern) != cycles:
        print(f"scan: observed {len(observed_lines)} cycles, expected {cycles}")
        print(f"scan: 0 of {len(expected['chains'])} chains pass")
        return 1
    try:
        observed = [int(line, 16) for line in observed_lines]
    except ValueError:
        print("scan: unknown or unreadable value in the observed scan outputs")
        print(f"scan: 0 of {len(expected['chains'])} chains pass")
        return 1

    if expected["fault"]:
        print(f"fault: {expected['fault']}")
    unchained = expected["unchained"]
    short = short_chains(expected["chains"], unchained)
    passed = 0
    for result in expected["chains"]:
        chain = result["chain"]
        length = len(result["flops"])
        parity = "inverting" if result["parity"] else "non-inverting"
        sent = stream(pattern, chain)
        seen = stream(observed, chain)
        if result["error"]:
            match = best_match(sent, seen)
            shifted = f"shift shows delay {match[0]}, {'inverting' if match[1] else 'non-inverting'}" \
                if match else "shift matches no delay"
            print(f"chain {chain:2}  {length:5} flops  {'-':13}  FAIL  trace {result['error']}; {shifted}")
            continue
        mismatches = [cycle for cycle in range(length, cycles)
                      if seen[cycle] != sent[cycle - length] ^ result["parity"]]
        clock = result["clocks"][0]
        if chain in short:
            print(f"chain {chain:2}  {length:5} flops  {parity:13}  FAIL  {clock}, shift "
                  f"{'fails' if mismatches else 'passes'}, but an even split of the {clock} flops "
                  f"gives it {short[chain]}")
        elif mismatches:
            match = best_match(sent, seen)
            shifted = f"delay {match[0]}, {'inverting' if match[1] else 'non-inverting'}" \
                if match else "no delay"
            print(f"chain {chain:2}  {length:5} flops  {parity:13}  FAIL  {clock}, {len(mismatches)} of "
                  f"{cycles - length} bits wrong from cycle {mismatches[0]}; the output matches {shifted}")
        else:
            passed += 1
            print(f"chain {chain:2}  {length:5} flops  {parity:13}  PASS  {clock}, {cycles - length} bits")
    if unchained:
        count = len(unchained)
        print(f"FAIL  {count} scan flop{'s' if count > 1 else ''} on no chain, such as {unchained[0]['flop']}")
    print(f"scan: {passed} of {len(expected['chains'])} chains pass")
    return 0 if passed == len(expected["chains"]) and not unchained else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("netlist")
    setup.add_argument("outdir")
    setup.add_argument("--models", nargs="+", required=True)
    setup.add_argument("--chains", type=int, required=True)
    setup.add_argument("--fault")
    setup.add_argument("--seed", type=int, default=1)
    check = commands.add_parser("compare")
    check.add_argument("outdir")
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return compare(arguments)
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
