"""Apply the toggle clear patch of eco/toggle_clear.tcl to a synthesized netlist.

Usage: python3 eco/toggle_clear_netlist.py SYNTH_V

The netlist is rewritten in place and the original is kept as SYNTH_V.base.
The result is the netlist that sign-off's equivalence check compares with the
patched database.
"""

import re
import shutil
import sys

MODULE = "\\cfg_regs$cdeq_slice.u_cfg_regs"
FLOPS = [
    "\\read_toggle$_SDFFE_PP0P_",
    "\\error_toggle[0]$_SDFFE_PP0P_",
    "\\error_toggle[1]$_SDFFE_PP0P_",
    "\\error_toggle[2]$_SDFFE_PP0P_",
]
PRIMED = "\\xreq_primed[1]$_SDFF_PN0_"
RESET_GATE = "_4100_"
TEST_MODE_INVERTER = "_5095_"


def instance_span(body, name):
    """Start and end of one instance's text, from its cell name to ');'."""
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(name) + r"\s+\(", re.M)
    matches = list(pattern.finditer(body))
    if len(matches) != 1:
        sys.exit(f"toggle_clear_netlist: {len(matches)} instances named {name}")
    start = matches[0].start()
    end = body.index(");", start) + 2
    return start, end


def pin_net(text, pin):
    found = re.findall(r"\." + pin + r"\(([^()]*)\)", text)
    if len(found) != 1:
        sys.exit(f"toggle_clear_netlist: pin {pin} not found once in {text!r}")
    return found[0].strip()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    source = open(path).read()
    head = source.index("module " + MODULE + " ")
    tail = source.index("\nendmodule", head)
    body = source[head:tail]
    if "toggle_clear_n" in body:
        sys.exit("toggle_clear_netlist: the netlist is already patched")

    start, end = instance_span(body, RESET_GATE)
    cross_rst_n = pin_net(body[start:end], "Y")
    xreq_c_n = pin_net(body[start:end], "B")
    start, end = instance_span(body, TEST_MODE_INVERTER)
    if pin_net(body[start:end], "A") != "test_mode":
        sys.exit(f"toggle_clear_netlist: {TEST_MODE_INVERTER} does not invert test_mode")
    test_mode_n = pin_net(body[start:end], "Y")
    start, end = instance_span(body, PRIMED)
    primed_n = pin_net(body[start:end], "QN")

    wires = ["  wire toggle_clear_n;"]
    cells = [
        "  AO21x2_ASAP7_75t_R toggle_clear_gate (",
        f"    .A1({primed_n}),",
        f"    .A2({test_mode_n}),",
        f"    .B({xreq_c_n}),",
        "    .Y(toggle_clear_n)",
        "  );",
    ]
    for index, flop in enumerate(FLOPS):
        start, end = instance_span(body, flop)
        text = body[start:end]
        old_d = pin_net(text, "D")
        qn = pin_net(text, "QN")
        hold = f"toggle_hold_{index}"
        next_state = f"toggle_next_{index}"
        wires += [f"  wire {hold};", f"  wire {next_state};"]
        cells += [
            f"  NOR2x1_ASAP7_75t_R toggle_hold_gate_{index} (",
            f"    .A({cross_rst_n}),",
            f"    .B({qn}),",
            f"    .Y({hold})",
            "  );",
            f"  OA21x2_ASAP7_75t_R toggle_next_gate_{index} (",
            f"    .A1({old_d}),",
            f"    .A2({hold}),",
            "    .B(toggle_clear_n),",
            f"    .Y({next_state})",
            "  );",
        ]
        patched = re.sub(r"\.D\([^()]*\)", f".D({next_state})", text, count=1)
        body = body[:start] + patched + body[end:]

    # wires after the port list, cells at the end of the module
    ports_end = body.index(");\n") + 3
    body = body[:ports_end] + "\n".join(wires) + "\n" + body[ports_end:]
    body += "\n" + "\n".join(cells)
    shutil.copy2(path, path + ".base")
    with open(path, "w") as output:
        output.write(source[:head] + body + source[tail:])
    print(f"toggle_clear_netlist: 9 cells on {len(FLOPS)} toggle flops in {path}")


if __name__ == "__main__":
    main()
