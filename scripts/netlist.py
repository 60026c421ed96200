# ============================================================================
# netlist.py : structural netlist reader for the netlist checks
# ============================================================================

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        self.top = body.group(1)
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for statement in body.group(3).split(";"):
            statement = statement.strip()
            declaration = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)$", statement)
            if declaration:
                direction, _, msb, lsb, name = declaration.groups()
                width = int(msb) - int(lsb) + 1 if msb else None
                self.ports[unescape(name)] = (direction, width)
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("wire", "assign"):
                continue
            cell, name, pins = instance.groups()
            name = unescape(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
                net = unescape(net)
                if not net:
                    continue
                connections[pin] = net
                if pin in OUTPUT_PINS or re.match(r"(rd_out|rdata_out)\[", pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.instances[name] = (cell, connections)

    def bus_ports(self):
        # Ports by base name: {base: (direction, width, bit names or None for a bus)}
        ports = {}
        for name, (direction, width) in self.ports.items():
            bit = re.match(r"^(\w+)\[(\d+)\]$", name)
            if bit:
                base, index = bit.group(1), int(bit.group(2))
                entry = ports.setdefault(base, [direction, 0, {}])
                entry[1] = max(entry[1], index + 1)
                entry[2][index] = name
            else:
                ports[name] = [direction, width or 1, None if width else {0: name}]
        return ports

    def port_connections(self):
        # Named connections that tie each netlist port to a testbench signal of its base name
        connections = []
        for base, (direction, width, bits) in sorted(self.bus_ports().items()):
            if bits is None:
                connections.append(f".{base}({base})")
            elif width == 1 and bits.get(0) == base:
                connections.append(f".{base}({base})")
            else:
                for index, name in sorted(bits.items()):
                    connections.append(f".\\{name} ({base}[{index}])")
        return connections

    def port_declarations(self, initial):
        # Testbench signals for every port: inputs as logic at the given
        # starting value (0 where none is given), outputs as wires
        declarations = []
        for base, (direction, width, bits) in sorted(self.bus_ports().items()):
            scalar = bits is not None and width == 1 and bits.get(0) == base
            vector = "" if scalar else f"[{width - 1}:0] "
            if direction == "input":
                declarations.append(f"logic {vector}{base} = {initial.get(base, 0)};")
            else:
                declarations.append(f"wire {vector}{base};")
        unknown = set(initial) - set(self.bus_ports())
        if unknown:
            raise SystemExit(f"no such port in the netlist: {', '.join(sorted(unknown))}")
        return declarations
