#!/usr/bin/env python3
# ============================================================================
# wrap.py : top of a proof, rules bound to the ports of a design
# ============================================================================

import re
import sys

# A rule is KIND:MODULE:PIN=SIGNAL,... with KIND assume or assert, and a
# signal names a port of the design without the miter's in_ prefix. FLAG is
# the miter's output, or - for one copy.
design, module, flag = sys.argv[1:4]
rules = sys.argv[4:]

ports = []
inside = False
for line in open(design):
    words = line.split()
    if words[:2] == ["module", "\\" + module]:
        inside = True
    elif inside and words[:1] == ["end"]:
        break
    elif inside and words[:1] == ["wire"] and ("input" in words or "output" in words):
        width = int(words[words.index("width") + 1]) if "width" in words else 1
        direction = "input" if "input" in words else "output"
        ports.append((direction, width, words[-1][1:]))

names = {name for _, _, name in ports}


def port(signal):
    for candidate in ("in_" + signal, signal):
        if candidate in names:
            return candidate
    sys.exit("wrap.py: %s is not a port of %s" % (signal, module))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


lines = ["module proof_top ("]
inputs = [(width, name) for direction, width, name in ports if direction == "input"]
lines += ["    input wire %s%s," % ("[%d:0] " % (width - 1) if width > 1 else "", escaped(name))
          for width, name in inputs]
lines += ["    output wire failure", ");", ""]

for direction, width, name in ports:
    if direction == "output":
        lines.append("    wire %s%s;" % ("[%d:0] " % (width - 1) if width > 1 else "", escaped(name)))
connections = ",\n".join("        .%s(%s)" % (escaped(name), escaped(name)) for _, _, name in ports)
lines += ["", "    %s design (\n%s\n    );" % (module, connections), ""]

assumed = []
asserted = []
for index, text in enumerate(rules):
    kind, rule, bindings = text.split(":", 2)
    holds = "rule_%d_holds" % index
    lines.append("    wire %s;" % holds)
    pins = [".%s(%s)" % (pin, escaped(port(signal)))
            for pin, signal in (binding.split("=") for binding in bindings.split(","))]
    lines.append("    %s rule_%d (%s, .holds(%s));" % (rule, index, ", ".join(pins), holds))
    (assumed if kind == "assume" else asserted).append(holds)

# Assumptions count from the first cycle, and one broken rule stops the search
clock = escaped(port("clk_core"))
lines += ["", "    reg broken;", "    initial broken = 1'b0;",
          "    wire assumed_now = %s;" % (" && ".join(assumed) if assumed else "1'b1"),
          "    always @(posedge %s) broken <= broken || !assumed_now;" % clock]
checks = ["!" + holds for holds in asserted]
if flag != "-":
    checks.append(escaped(flag))
lines += ["    assign failure = !broken && assumed_now && (%s);" % " || ".join(checks), "",
          "endmodule"]
print("\n".join(lines))
