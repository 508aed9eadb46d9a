#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


# PARSING
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse(paths):
    modules = {}
    for path in paths:
        items = tokens(open(path).read())
        position = 0
        while position < len(items):
            if items[position] != "module":
                position += 1
                continue
            name = items[position + 1]
            end = items.index("endmodule", position)
            modules[name] = parse_module(items[position + 2:end])
            position = end + 1
    return modules


def parse_module(items):
    module = {"ports": {}, "ranges": {}, "assigns": [], "instances": []}
    statements = []
    current = []
    depth = 0
    for item in items:
        current.append(item)
        if item in "({":
            depth += 1
        elif item in ")}":
            depth -= 1
        elif item == ";" and depth == 0:
            statements.append(current[:-1])
            current = []
    for statement in statements[1:]:
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            bits = None
            if rest and rest[0] == "[":
                bits = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [item for item in rest if item != ","]:
                name = name.lstrip("\\")
                if bits:
                    module["ranges"][name] = bits
                if head != "wire":
                    module["ports"][name] = head
        elif head == "assign":
            split = statement.index("=")
            module["assigns"].append((statement[1:split], statement[split + 1:]))
        else:
            cell, instance = statement[0], statement[1].lstrip("\\")
            connections = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    start = index + 2
                    for stop in range(start, len(body)):
                        if body[stop] == "(":
                            depth += 1
                        elif body[stop] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    connections[pin] = body[start + 1:stop]
                    index = stop + 1
                else:
                    index += 1
            module["instances"].append((cell, instance, connections))
    return module


def bits(expression, ranges):
    """Bit names of an expression, most significant first."""
    found = []
    index = 0
    while index < len(expression):
        item = expression[index]
        if item in "{},":
            index += 1
            continue
        if re.match(r"\d+'", item):
            width, _, value = item.partition("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            found += [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            index += 1
            continue
        name = item.lstrip("\\")
        if index + 1 < len(expression) and expression[index + 1] == "[":
            found.append(f"{name}[{expression[index + 2]}]")
            index += 4
        elif name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            found += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            index += 1
        else:
            found.append(name)
            index += 1
    return found


# FLATTENING
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = {}
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.top = modules[top]
        self.flatten(top, "")
        self.loads = {}
        for instance, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(self.find(net), []).append((instance, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, name, prefix):
        module = self.modules[name]
        for left, right in module["assigns"]:
            left_bits, right_bits = bits(left, module["ranges"]), bits(right, module["ranges"])
            for left_bit, right_bit in zip(left_bits, right_bits):
                self.join(prefix + left_bit, right_bit if right_bit.startswith("const") else prefix + right_bit)
        for cell, instance, connections in module["instances"]:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                for pin, expression in connections.items():
                    outer = bits(expression, module["ranges"])
                    inner = bits([pin], child["ranges"])
                    for inner_bit, outer_bit in zip(inner, outer):
                        self.join(f"{path}/{inner_bit}", outer_bit if outer_bit.startswith("const") else prefix + outer_bit)
                self.flatten(cell, path + "/")
            else:
                pins = {}
                for pin, expression in connections.items():
                    connected = bits(expression, module["ranges"])
                    if connected:
                        pins[pin] = connected[0] if connected[0].startswith("const") else prefix + connected[0]
                self.cells[path] = (cell, pins)

    # CHAINS
    def next_elements(self, net, end, depth=0):
        found = []
        if depth and self.find(net) == end:
            found.append(("end", None, False))
        for instance, pin in self.loads.get(self.find(net), []):
            cell = self.cells[instance][0]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, False))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", instance, False))
            elif THROUGH.match(cell) and pin == "A" and depth < 16:
                output = self.cells[instance][1].get("Y")
                if output:
                    inverted = bool(INVERTING.match(cell))
                    found += [(kind, name, flip != inverted) for kind, name, flip in self.next_elements(output, end, depth + 1)]
        return found

    def trace(self, index):
        net = f"scan_in[{index}]"
        end = self.find(f"scan_out[{index}]")
        order = []
        inverted = False
        seen = set()
        while True:
            if self.find(net) == end:
                return order, inverted
            following = self.next_elements(net, end)
            if len(following) != 1:
                raise NetlistError(f"chain {index}: {len(following)} scan loads on net {net} after {len(order)} flip-flops")
            kind, instance, flip = following[0]
            if kind == "end":
                return order, inverted != flip
            if instance in seen:
                raise NetlistError(f"chain {index}: {instance} twice")
            seen.add(instance)
            inverted ^= flip
            cell, pins = self.cells[instance]
            if kind == "flop":
                if not cell.startswith("SDFH"):
                    raise NetlistError(f"chain {index}: {instance} ({cell}) shifts on the falling edge, which the bench does not model")
                order.append(instance)
            if "QN" in pins:
                inverted = not inverted
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise NetlistError(f"chain {index}: {instance} has no output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog header to write")
    parser.add_argument("--map", required=True, help="chain map to write, JSON")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        design = Design(parse(options.netlists), options.top)
        if "scan_in" not in design.top["ports"]:
            raise NetlistError(f"{options.top} has no scan_in port")
        high, low = design.top["ranges"].get("scan_in", (0, 0))
        indices = list(range(min(high, low), max(high, low) + 1))
        chains = []
        for index in indices:
            order, inverted = design.trace(index)
            if not order:
                raise NetlistError(f"chain {index}: no flip-flop between scan_in[{index}] and scan_out[{index}]")
            chains.append({"index": index, "length": len(order), "inverted": inverted,
                           "first": order[0], "last": order[-1], "order": order})
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"scanshift: FAIL chains not derived: {error}")
        return 1

    scan_flops = sum(1 for cell, _ in design.cells.values() if cell.startswith("SDF"))
    stitched = sum(chain["length"] for chain in chains)
    for chain in chains:
        print(f"scanshift: chain {chain['index']}: {chain['length']} flip-flops, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}, {chain['first']} to {chain['last']}")
    with open(options.map, "w") as output:
        json.dump(chains, output, indent=1)
    with open(options.header, "w") as output:
        output.write(f"localparam int CHAINS = {len(chains)};\n")
        output.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};\n")
        output.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(chain['inverted'])) for chain in chains)}}};\n")
    if stitched != scan_flops:
        print(f"scanshift: FAIL {scan_flops - stitched} of {scan_flops} scan flip-flops on no chain")
        return 1
    print(f"scanshift: {len(chains)} chains, {stitched} flip-flops, every scan flip-flop on a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
