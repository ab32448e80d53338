#!/usr/bin/env python3
# ============================================================================
# join_reference.py : ECO 1 reference netlist from two syntheses
# ============================================================================
"""Writes the reference netlist of ECO 1's equivalence proof.

The patched copy's synthesis keeps the write guard as a module of its own.
The reference takes that module as the patched synthesis mapped it, and
every other gate from release 1.0's synthesis, because a fresh synthesis of
the whole patched copy maps the two CRC-32C engines into other XOR trees,
which the sign-off prover leaves undecided. The guard reads registers only,
and its output takes the place of the BUSY status bit at the loads that the
binding file names.
"""

import argparse
import re
import sys

GUARD = "lmse_write_guard"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def module_text(text, name):
    match = re.search(r"\nmodule\s+" + re.escape(name) + r"\s*\(.*?\nendmodule\n", text, re.S)
    if not match:
        fail(f"no module {name}")
    return match.group(0)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--bind", required=True, help="binding file of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    frozen = read(args.frozen)
    guard = module_text(read(args.patched), GUARD).strip("\n")
    top = module_text(frozen, "dambulla_lmse")
    if GUARD in frozen:
        fail(f"{args.frozen} already holds {GUARD}")

    # Registers by name, their QN nets
    cells = {}
    for master, name, body in re.findall(r"\n  (\w+) (\\\S+ |\w+)\s*\((.*?)\);", top, re.S):
        pins = {pin: net + " " if net.startswith("\\") else net
                for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body)}
        cells[name.strip().lstrip("\\")] = (master, pins)
    registers = {}
    for name, (master, pins) in cells.items():
        if "QN" in pins and "$" in name:
            registers.setdefault(name.split("$")[0], []).append(pins["QN"])

    def register(name):
        nets = registers.get(name, [])
        if len(nets) != 1:
            fail(f"register {name} found {len(nets)} times")
        return nets[0]

    # Status net and its loads, from the binding file
    status_driver = None
    loads = []
    for line in read(args.bind).splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "read" and fields[1] == "status_busy":
            status_driver = (fields[2], fields[3])
        if len(fields) >= 4 and fields[0] == "load" and fields[1] == "status_busy":
            loads.append(fields[3])
    if status_driver is None or not loads:
        fail(f"{args.bind} names no status_busy driver or loads")
    driver, pin = status_driver
    if driver not in cells or pin not in cells[driver][1]:
        fail(f"no pin {driver}/{pin}")
    status_net = cells[driver][1][pin]

    # Inverters give the registers' values
    lines = ["", "  // ECO 1 reference: the patched copy's write guard"]
    inverted = {}

    def value(name):
        if name not in inverted:
            net = f"eco1_reference_{len(inverted)}"
            lines.append(f"  wire {net};")
            lines.append(f"  INVx1_ASAP7_75t_R {net}_inverter (.A({register(name)}), .Y({net}));")
            inverted[name] = net
        return inverted[name]

    def bits(pattern, indices):
        return "{" + ", ".join(value(pattern.format(i)) for i in indices) + "}"

    word = "u_cfg.g_request_word[{0}].word[{1}]"
    ports = {
        "word0_opcode": "{" + ", ".join(value(word.format(0, i)) for i in range(63, 59, -1)) + "}",
        "word0_address": "{" + ", ".join(value(word.format(0, i)) for i in range(7, -1, -1)) + "}",
        "word1_opcode": "{" + ", ".join(value(word.format(1, i)) for i in range(63, 59, -1)) + "}",
        "word1_address": "{" + ", ".join(value(word.format(1, i)) for i in range(7, -1, -1)) + "}",
        "read_pointer": value("u_cfg.rd_ptr"),
        "status_busy": status_net,
        "restore_start": value("cmd_restore"),
        "restore_busy": value("restore_busy"),
        "filter_compare_valid": value("u_dirty_filter.e2_valid"),
        "filter_compare_enabled": value("u_dirty_filter.e2_enabled"),
        "filter_accept": value("log_accept"),
        "log_reserve": bits("log_reserve[{0}]", range(31, -1, -1)),
        "log_tail": bits("log_tail[{0}]", range(31, -1, -1)),
        "status_busy_guarded": "eco1_reference_status",
    }
    declared = set(re.findall(r"(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)", guard))
    if declared != set(ports):
        fail(f"{GUARD} ports {sorted(declared)} differ from {sorted(ports)}")
    lines.append("  wire eco1_reference_status;")
    connections = ",\n    ".join(f".{port}({net})" for port, net in ports.items())
    lines.append(f"  {GUARD} {escaped('u_cfg.u_write_guard')}(\n    {connections}\n  );")

    # The loads move to the guard's output
    new_top = top
    for load in loads:
        name, load_pin = load.rsplit("/", 1)
        pattern = re.compile(r"(\n  \w+ " + re.escape(escaped(name)) + r"\s*\(.*?\.)" + load_pin
                             + r"\(" + re.escape(status_net.strip()) + r"\s*\)", re.S)
        new_top, count = pattern.subn(lambda match: match.group(1) + load_pin + "(eco1_reference_status)",
                                      new_top, count=1)
        if count != 1:
            fail(f"{load} is not on the status net {status_net}")
    new_top = new_top.replace("\nendmodule\n", "\n".join(lines) + "\nendmodule\n")

    with open(args.out, "w") as handle:
        handle.write(frozen.replace(top, new_top))
        handle.write("\n" + guard + "\n")
    print(f"reference: {GUARD} joined with {len(inverted)} register values, {len(loads)} loads moved")


if __name__ == "__main__":
    main()
