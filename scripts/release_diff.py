#!/usr/bin/env python3
"""Registers that differ between release 1.1's RTL and this RTL, in lockstep simulation, with their reasons.

Builds a simulation in which one wrapper, named pdsch_rx like the block, holds both designs: this release's
RTL drives the ports, and release 1.1's RTL (its files, with every module renamed r11_*, and its macros on a
copy of the bench's SRAM model that reports nothing to the bench) runs beside it on the same inputs. At every
falling edge of either clock the wrapper compares each register of the block, by the names that the
reference netlist of the RTL gives, and each output port. The locked bench drives the wrapper unchanged.

    release_diff.py build --old OLD_TREE --new-files F.. --reference REF.v --model MODEL.sv --out DIR
    release_diff.py judge --log LOG.. --out REPORT.txt

'build' writes DIR/files.f for the simulator. 'judge' reads the logs of the bench runs and lists every
register that differed in any run, by vector, with the reason of the table below that covers it; it fails
where an output port differed, where a register differed that no reason covers, where a log lacks the
bench's verdict or the wrapper's summary, or where a bench run failed.
"""

import argparse
import collections
import json
import re
import sys

# Registers that may differ, and why; each pattern is a regular expression on the register's name
REASONS = [
    (r"^g_lane\[\d\]\.u_lane\.(estimate_low_4|estimate_high_4|accumulator_low_9|accumulator_high_9)(\[\d+\])*$",
     "the register loads only when the pair read its own macro of the two (the bank gate), and holds an older "
     "word while pairs read the other one; the bank select of the next row reads only the register of the macro "
     "that the pair read"),
    (r"^g_lane\[\d\]\.u_lane\.(pad|subcarrier|symbol|hop_high|contributing|use_base|final|last|sample|"
     r"estimate_low|estimate_high|cosine|sine|real|imag|power|combined_i|combined_q|weight|product_ic|"
     r"product_qs|product_qc|product_is|accumulator_address|term_i|term_q|term_weight|symbol_high|"
     r"sum|write_data)_\d+(\[\d+\])*$",
     "a lane row's data register loads only with a valid pair behind it (the row gate), and holds its last pair "
     "through a bubble where release 1.1 took the bubble's values; every reader of a row's data is qualified by "
     "that row's valid register"),
    (r"^g_lane\[\d\]\.u_lane\.(accumulator_low_9|accumulator_high_9)$",
     "the macro port that the register reads is clocked only when selected, so its read data holds its last "
     "value where release 1.1's went unknown after each deselected edge; the register is read only after a "
     "selected read"),
]

# Registers of this release that release 1.1 does not have, and why; they are left out of the comparison
NEW_REGISTERS = {
    "u_seq.flush_held": "the sequencer holds a flush until a state that acts on it (the flush mend); release 1.1 "
                        "loses a flush that meets another state",
}

# A register that differed only where release 1.1's value was unknown
UNKNOWN_REASON = ("release 1.1 held an unknown value there, read from a macro port after a deselected edge (its read "
                  "data went unknown at every edge), where this release's gated port holds its last read; the bench "
                  "sees no unknown at a port in either")

# Register words that this release declares packed where release 1.1 declared them unpacked: compared element
# by element, each element of the given width, or by the part of one element that a word covers
PACKED_NOW = {"u_out.entry": 65, "u_pilot.sums": 1152}

REGISTER_CELLS = re.compile(r"\\\$(a?dffe?)\s*#\((.*?)\)\s*(\S+)\s*\((.*?)\);", re.S)


def fail(text):
    print(f"release_diff: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def reference_registers(path):
    """Register words of the reference netlist, as (name, width)."""
    text = open(path).read()
    registers = []
    for match in REGISTER_CELLS.finditer(text):
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", match.group(2))
        q = re.search(r"\.Q\(([^)]*)\)", match.group(4))
        if not width or not q:
            fail(f"cannot read the register cell {match.group(3)} of {path}")
        registers.append((q.group(1).strip().lstrip("\\"), int(width.group(1))))
    if not registers:
        fail(f"{path} holds no registers")
    return registers


def rename_modules(text, names):
    for name in sorted(names, key=len, reverse=True):
        text = re.sub(rf"\b{name}\b", f"r11_{name}", text)
    return text


def build(args):
    import os
    os.makedirs(args.out, exist_ok=True)
    design = json.load(open(f"{args.old}/design.json"))
    old_files = [f"{args.old}/{name}" for name in design["files"]]
    names = set()
    for path in old_files:
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", open(path).read(), re.M))
    names.add("sky130_sram_1kbyte_1rw1r_32x256_8")
    old_out = []
    for path in old_files:
        target = f"{args.out}/r11_{os.path.basename(path)}"
        open(target, "w").write(rename_modules(open(path).read(), names))
        old_out.append(target)
    # The old copy's macros: the bench's model without its reports to the bench
    model = open(args.model).read()
    model = re.sub(r"^\s*import pdsch_rx_tb_pkg::\*;\s*$", "", model, flags=re.M)
    model = re.sub(r"^\s*initial macro = register_macro\(.*\);\s*$", "  initial macro = 0;", model, flags=re.M)
    model = re.sub(r"^\s*publish\(.*\);\s*$", "", model, flags=re.M)
    model = re.sub(r"\bcollisions\+\+;", "", model)
    model = model.replace("module sky130_sram_1kbyte_1rw1r_32x256_8", "module r11_sky130_sram_1kbyte_1rw1r_32x256_8")
    if "register_macro" in model or "publish(" in model:
        fail("the copy of the SRAM model still reports to the bench")
    open(f"{args.out}/r11_sram_model.sv", "w").write(model)
    # This release's top, renamed, so that the wrapper can take its name
    new_out = []
    for path in args.new_files:
        text = open(path).read()
        if re.search(r"^\s*module\s+pdsch_rx\b", text, re.M):
            text = re.sub(r"^(\s*module\s+)pdsch_rx\b", r"\1pdsch_rx_new", text, flags=re.M)
            target = f"{args.out}/pdsch_rx_new.sv"
            open(target, "w").write(text)
            new_out.append(target)
        else:
            new_out.append(path)
    registers = reference_registers(args.reference)
    for name, reason in NEW_REGISTERS.items():
        if not any(register == name or register.startswith(name + " [") for register, _ in registers):
            fail(f"the new register {name} is not in {args.reference}")
        print(f"release_diff: {name} has no partner in release 1.1 and is not compared: {reason}")
    registers = [(register, width) for register, width in registers if register.split(" [")[0] not in NEW_REGISTERS]
    top = open(args.top_file).read()
    ports = re.search(r"module\s+pdsch_rx\s*\((.*?)\);", top, re.S).group(1)
    port_names = re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", ports)
    lines = ["// Generated by scripts/release_diff.py: both releases on the same inputs, compared register by register",
             "module pdsch_rx (" + ",".join(f"\n  {d} logic {w or ''} {n}" for d, w, n in port_names) + "\n);"]
    for d, w, n in port_names:
        if d == "output":
            lines.append(f"  logic {w or ''} old_{n};")
    lines.append("  pdsch_rx_new u_new (" + ", ".join(f".{n}({n})" for d, w, n in port_names) + ");")
    lines.append("  r11_pdsch_rx u_old (" + ", ".join(f".{n}({'old_' + n if d == 'output' else n})"
                                                   for d, w, n in port_names) + ");")
    lines.append(f"  bit differs [{len(registers) + len(port_names)}];")
    lines.append("  realtime first [" + str(len(registers) + len(port_names)) + "];")
    lines.append("  bit known [" + str(len(registers) + len(port_names)) + "];")
    lines.append("  task automatic compare();")
    index = 0
    names_of = []
    words = []
    for name, width in registers:
        sliced = re.match(r"^(\S+) \[(\d+):(\d+)\]$", name)
        base = sliced.group(1) if sliced else name
        if base in PACKED_NOW:
            element = PACKED_NOW[base]
            low = int(sliced.group(3)) if sliced else 0
            if low % element == 0 and width % element == 0:
                words += [(f"{base}[{low // element + index}]", element) for index in range(width // element)]
            elif low // element == (low + width - 1) // element:
                offset = low % element
                words.append((f"{base}[{low // element}][{offset + width - 1}:{offset}]", width))
            else:
                fail(f"{name} is neither cut at the {element}-bit elements of {base} nor within one of them")
        else:
            words.append((name, width))
    registers = words
    for name, width in registers:
        path = name
        lines.append(f"    if (u_new.{path} !== u_old.{path}) begin if (!differs[{index}]) first[{index}] = $realtime; "
                     f"differs[{index}] = 1; if (!$isunknown(u_old.{path}) && !$isunknown(u_new.{path})) known[{index}] = 1; end")
        names_of.append(name)
        index += 1
    for d, w, n in port_names:
        if d == "output" and not n.startswith("scan_out"):
            lines.append(f"    if ({n} !== old_{n}) begin if (!differs[{index}]) first[{index}] = $realtime; "
                         f"differs[{index}] = 1; known[{index}] = 1; end")
        names_of.append(f"port:{n}")
        index += 1
    lines.append("  endtask")
    lines.append("  always @(negedge clk_core) compare();")
    lines.append("  always @(negedge clk_fft) compare();")
    lines.append("  final begin")
    lines.append("    int count = 0;")
    for position, name in enumerate(names_of):
        lines.append(f"    if (differs[{position}]) begin count++; $display(\"RELEASE-DIFF %s %0.3f %s\", \"{name}\", "
                     f"first[{position}], known[{position}] ? \"values\" : \"unknown\"); end")
    lines.append(f"    $display(\"RELEASE-DIFF-SUMMARY %0d of {len(registers)} register words differed\", count);")
    lines.append("  end")
    lines.append("endmodule")
    open(f"{args.out}/wrapper.sv", "w").write("\n".join(lines) + "\n")
    with open(f"{args.out}/files.f", "w") as handle:
        for path in new_out + old_out + [f"{args.out}/r11_sram_model.sv", f"{args.out}/wrapper.sv"]:
            handle.write(path + "\n")
    print(f"release_diff: {len(registers)} register words of the reference compared, wrapper in {args.out}/wrapper.sv")


def judge(args):
    differing = collections.OrderedDict()
    for path in args.log:
        text = open(path).read()
        if "BENCH PASS" not in text:
            fail(f"{path} holds no passing bench verdict")
        summary = re.search(r"RELEASE-DIFF-SUMMARY (\d+) of (\d+) register words", text)
        if not summary:
            fail(f"{path} holds no summary of the comparison")
        for line in text.splitlines():
            if line.startswith("RELEASE-DIFF ") :
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: cannot read '{line}'")
                differing.setdefault(fields[1], set()).add(fields[3])
    report = []
    problems = []
    for name, kinds in differing.items():
        if name.startswith("port:"):
            problems.append(f"the output {name[5:]} differed")
            continue
        if "values" not in kinds:
            reason = UNKNOWN_REASON
        else:
            reason = next((text for pattern, text in REASONS if re.match(pattern, name)), None)
        if reason is None:
            problems.append(f"{name} held other known values and no reason covers it")
        report.append(f"{name} ({'known values' if 'values' in kinds else 'release 1.1 unknown'}): {reason or 'NO REASON'}")
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/release_diff.py judge from {len(args.log)} bench runs\n")
        for line in report:
            handle.write(line + "\n")
    for line in report:
        print(line)
    if problems:
        fail("; ".join(problems[:10]))
    print(f"release_diff: PASS, {len(report)} register words differed in {len(args.log)} bench runs, each with its "
          "reason, and no output port")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    b = sub.add_parser("build")
    b.add_argument("--old", required=True, help="release 1.1's tree (design.json and rtl/)")
    b.add_argument("--new-files", nargs="+", required=True, help="this release's RTL files")
    b.add_argument("--top-file", required=True, help="this release's top-level file, for the ports")
    b.add_argument("--reference", required=True, help="reference netlist of this RTL, for the register names")
    b.add_argument("--model", required=True, help="the bench's SRAM model")
    b.add_argument("--out", required=True)
    j = sub.add_parser("judge")
    j.add_argument("--log", nargs="+", required=True)
    j.add_argument("--out", required=True)
    args = parser.parse_args()
    build(args) if args.command == "build" else judge(args)


if __name__ == "__main__":
    main()
