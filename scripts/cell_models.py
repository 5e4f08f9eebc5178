#!/usr/bin/env python3
# ==================================================================
# cell_models.py
# Zero-delay cell models from Liberty functions
# ==================================================================

import argparse
import gzip
import re
import sys

# The clock gate's Liberty gives a state table that the function
# reader does not follow, so its model is written out here. The latch
# is open while CLK is low, so GCLK carries the enable sampled before
# the rising edge.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_enable;
  always @(CLK or ENA or SE) if (!CLK) open_enable = ENA | SE;
  assign GCLK = CLK & open_enable;
endmodule
"""

# The delay memory is not on any chain. Its model reads zeros so that
# the spine's data registers see known values.
MEMORY = """module {name} (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  input rclk, ren_in, wclk, wen_in;
  input [6:0] raddr_in, waddr_in;
  input [63:0] wdata_in, wmask_in;
  output [63:0] rdata_out;
  assign rdata_out = 64'd0;
endmodule
"""


# ------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced group")


def groups(text, kind):
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\s\")]*)\"?\s*\)\s*\{" % kind)
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        end = group_end(text, match.end() - 1)
        yield match.group(1), text[match.end():end - 1]
        position = end


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def top_level(body):
    # The body with its inner groups taken out
    result = []
    position = 0
    for match in re.finditer(r"\{", body):
        if match.start() < position:
            continue
        result.append(body[position:match.start()])
        position = group_end(body, match.start())
    result.append(body[position:])
    return "".join(result)


# ------------------------------------------------------------------
# Functions
# ------------------------------------------------------------------

def expression(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]|\S", function)
    result = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_0-9(!]", token)
        if previous and re.match(r"[A-Za-z_0-9)]", previous) and operand_start:
            result.append("&")
        if token in "01" and len(token) == 1:
            result.append("1'b" + token)
        elif token == "!":
            result.append("~")
        elif token == "*":
            result.append("&")
        elif token == "+":
            result.append("|")
        elif re.match(r"[A-Za-z_^&|()]", token):
            result.append(token)
        else:
            raise ValueError("unknown operator '%s' in '%s'" % (token, function))
        previous = token
    return " ".join(result)


def cell_model(name, body):
    if attribute(body, "clock_gating_integrated_cell"):
        return CLOCK_GATE.format(name=name)
    pins = []
    for pin, pin_body in groups(body, "pin"):
        pins.append((pin, attribute(top_level(pin_body), "direction"), attribute(top_level(pin_body), "function")))
    if not pins:
        return None
    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _, _ in pins))]
    for pin, direction, _ in pins:
        if direction not in ("input", "output"):
            raise ValueError("%s/%s: direction %s" % (name, pin, direction))
        lines.append("  %s %s;" % (direction, pin))

    for kind in ("ff", "latch"):
        for state, state_body in groups(body, kind):
            names = [part.strip() for part in state.split(",")]
            state_body = top_level(state_body)
            for variable in names:
                lines.append("  reg %s;" % variable)
            if kind == "ff":
                edges = []
                clock = attribute(state_body, "clocked_on")
                edges.append(("negedge " if clock.startswith("!") else "posedge ") + clock.lstrip("! "))
                clear = attribute(state_body, "clear")
                preset = attribute(state_body, "preset")
                for control in (clear, preset):
                    if control:
                        edges.append(("negedge " if control.startswith("!") else "posedge ") + control.lstrip("! "))
                lines.append("  always @(%s) begin" % " or ".join(edges))
                steps = []
                if clear and preset:
                    both = "1'b0" if attribute(state_body, "clear_preset_var1") == "L" else "1'b1"
                    steps.append("if ((%s) & (%s)) %s <= %s;" % (expression(clear), expression(preset), names[0], both))
                if clear:
                    steps.append("if (%s) %s <= 1'b0;" % (expression(clear), names[0]))
                if preset:
                    steps.append("if (%s) %s <= 1'b1;" % (expression(preset), names[0]))
                steps.append("%s <= %s;" % (names[0], expression(attribute(state_body, "next_state"))))
                lines.append("    " + "\n    else ".join(steps))
                lines.append("  end")
            else:
                enable = expression(attribute(state_body, "enable"))
                data = expression(attribute(state_body, "data_in"))
                lines.append("  always @* if (%s) %s = %s;" % (enable, names[0], data))
            if len(names) > 1:
                lines.append("  always @* %s = ~%s;" % (names[1], names[0]))

    for pin, direction, function in pins:
        if direction == "output":
            if not function:
                raise ValueError("%s/%s: output without function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of Liberty cells")
    parser.add_argument("--output", required=True)
    parser.add_argument("--memory", action="append", default=[], help="macro given a zero-read model")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    models = {}
    for path in arguments.libraries:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            if name in arguments.memory or name in models:
                continue
            try:
                model = cell_model(name, body)
            except (ValueError, AttributeError) as error:
                print("cell_models: %s: %s" % (name, error), file=sys.stderr)
                sys.exit(1)
            if model:
                models[name] = model
    if not models:
        print("cell_models: no cells read", file=sys.stderr)
        sys.exit(1)

    with open(arguments.output, "w") as out:
        out.write("// Written by scripts/cell_models.py from %d Liberty files\n" % len(arguments.libraries))
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            out.write(models[name])
        for name in arguments.memory:
            out.write(MEMORY.format(name=name))
    print("cell_models: %d cells, %d memories" % (len(models), len(arguments.memory)))


if __name__ == "__main__":
    main()
