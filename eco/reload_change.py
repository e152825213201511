#!/usr/bin/env python3
"""Writes eco/reload.change and eco/reload_150.change, the metal-only change of
eco/reload.patch and eco/reload_150.patch, after checking the gates against the
patch's counter in every state."""
import argparse
import itertools
import pathlib

# LOADERS OF EACH GRADE
# The idle net and its loads inside the loader, as the start databases name them,
# and for each of the count's five flops the register whose clock leaf, reset
# net and chain place it takes. Every reset net inside the loaders has its eight
# loads already, so eco/reload_pick.tcl picks registers near the loader whose
# reset net and leaf have room, on the fixed layouts of both revisions.
GRADES = {
    "reload.change": {
        "u_loader_prev": ("proj_idle", ["u_loader_prev/_4093_/D", "u_loader_prev/_6178_/C"], [
            "u_seq/frame\\[0\\]$_DFFE_PN0P_", "u_seq/frame\\[1\\]$_DFFE_PN0P_",
            "u_loader_next/return_row\\[1\\]$_DFF_PN0_", "u_loader_next/return_row\\[0\\]$_DFF_PN0_",
            "u_seq/result\\[11\\]$_DFF_PN0_"]),
        "u_loader_cur": ("cand_idle", ["u_loader_cur/_3973_/B"], [
            "u_loader_next/return_macro\\[0\\]$_DFF_PN0_", "u_seq/result\\[91\\]$_DFF_PN0_",
            "u_seq/result\\[84\\]$_DFF_PN0_", "u_seq/result\\[77\\]$_DFF_PN0_", "u_seq/result\\[63\\]$_DFF_PN0_"]),
        "u_loader_next": ("proj_idle", ["u_loader_next/_3904_/C"], [
            "u_loader_next/return_row\\[1\\]$_DFF_PN0_", "u_seq/frame\\[1\\]$_DFFE_PN0P_",
            "u_seq/frame\\[0\\]$_DFFE_PN0P_", "u_seq/result\\[17\\]$_DFF_PN0_", "u_seq/result\\[19\\]$_DFF_PN0_"]),
    },
    # The grade's candidate path had no margin with the order above (-0.199 ns
    # before routing), so its picks are taken near each loader's idle load, the
    # candidate loader first (PICK_NEAR=idle_load, PICK_ORDER="u_loader_cur
    # u_loader_next u_loader_prev"), and the first goes to bit 4. Its change
    # connects bit 4 and the idle term of every loader ahead of the rest, so they
    # take the nearest spares.
    "reload_150.change": {
        "u_loader_cur": ("cand_idle", ["u_loader_cur/_4096_/A"], [
            "u_seq/frame\\[1\\]$_DFF_PN0_", "u_seq/frame\\[0\\]$_DFF_PN0_", "u_seq/result\\[85\\]$_DFF_PN0_",
            "u_seq/result\\[84\\]$_DFF_PN0_", "u_seq/result\\[8\\]$_DFF_PN0_"]),
        "u_loader_next": ("proj_idle", ["u_loader_next/_3882_/A"], [
            "u_seq/result\\[2\\]$_DFF_PN0_", "u_seq/result\\[5\\]$_DFF_PN0_", "u_seq/result\\[3\\]$_DFF_PN0_",
            "u_seq/gap\\[0\\]$_DFFE_PN0P_", "u_seq/result\\[37\\]$_DFF_PN0_"]),
        "u_loader_prev": ("proj_idle", ["u_loader_prev/_3850_/A"], [
            "u_seq/tail_centre\\[9\\]$_DFF_PN0_", "u_seq/frame\\[0\\]$_DFF_PN0_", "u_seq/result\\[44\\]$_DFF_PN0_",
            "u_seq/result\\[3\\]$_DFF_PN0_", "u_seq/result\\[37\\]$_DFF_PN0_"]),
    },
}

# REWIRED LOADS
# The grade's u_fbuf_cur_0/u_sram/A_DIN[26] has 0.6 ps of slew to spare in the
# spare layouts, and the change's new wires near its net broke the SRAM's limit.
# The 500 um branch to the buffer wire12528 therefore moves from the buf_4's net
# to the output of the buf_8 beside it (load_slew12529), which leaves the buf_4
# the two SRAMs of u_fbuf_cur_0 and u_fbuf_cur_1.
REWIRES = {
    "reload_150.change": ["rewire net9768 -> net12519: wire12528/A"],
}

# COUNTER
# idle_count is stored as it is: it resets to 0 like a spare flop. Each gate is
# (function, output, pins), and the gates give the patch's next count in all 32
# states of the five flops, the 15 that the count never reaches included. The
# idle term is one multiplexer after idle and bit 4, which gives 0 when bit 4 is 0,
# as the reload's path has little time. The carries are two gates deep, since
# the five flops sit in five clusters and every gate adds a long wire.
REGISTERS = ["count0", "count1", "count2", "count3", "count4"]
GATES = [
    ("inv", "idle_n", {"A": "idle"}),
    ("inv", "count4_n", {"A": "count4"}),
    ("mux2", "idle_long", {"A0": "count4", "A1": "idle", "S": "count4"}),  # idle && idle_count[4]
    ("xor2", "next0_n", {"A": "count0", "B": "count4"}),
    ("nor2", "count0_d", {"A": "idle_n", "B": "next0_n"}),
    ("nand2b", "carry1_n", {"A_N": "count4", "B": "count0"}),
    ("xor2", "next1_n", {"A": "count1", "B": "carry1_n"}),
    ("nor2", "count1_d", {"A": "idle_n", "B": "next1_n"}),
    ("nand2", "low2_n", {"A": "count0", "B": "count1"}),               # bits 0 and 1 are 1
    ("nor2", "carry2", {"A": "low2_n", "B": "count4"}),
    ("xor2", "next2", {"A": "count2", "B": "carry2"}),
    ("nor2b", "count2_d", {"A": "idle_n", "B_N": "next2"}),
    ("nor2b", "step2", {"A": "count4", "B_N": "count2"}),
    ("nand2b", "carry3_n", {"A_N": "low2_n", "B": "step2"}),
    ("xor2", "next3_n", {"A": "count3", "B": "carry3_n"}),
    ("nor2", "count3_d", {"A": "idle_n", "B": "next3_n"}),
    ("nand2", "high2_n", {"A": "count2", "B": "count3"}),              # bits 2 and 3 are 1
    ("o21ai", "next4", {"A1": "low2_n", "A2": "high2_n", "B1": "count4_n"}),
    ("nor2b", "count4_d", {"A": "idle_n", "B_N": "next4"}),
]
OUTPUT_PIN = {"o21ai": "Y", "mux2": "X", "inv": "Y", "nand2": "Y", "nor2": "Y", "nor2b": "Y", "nand2b": "Y", "xor2": "X", "a21oi": "Y"}
FUNCTION = {
    "inv": lambda p: not p["A"],
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
    "nand2": lambda p: not (p["A"] and p["B"]),
    "nor2": lambda p: not (p["A"] or p["B"]),
    "nor2b": lambda p: not p["A"] and p["B_N"],
    "nand2b": lambda p: p["A_N"] or not p["B"],
    "xor2": lambda p: p["A"] != p["B"],
    "a21oi": lambda p: not ((p["A1"] and p["A2"]) or p["B1"]),
    "o21ai": lambda p: not ((p["A1"] or p["A2"]) and p["B1"]),
}


def evaluate(gates, idle, count):
    values = {"idle": idle, **{f"count{i}": bool(count >> i & 1) for i in range(5)}}
    for function, out, pins in gates:
        values[out] = FUNCTION[function]({pin: values[net] for pin, net in pins.items()})
    return sum(values[f"count{i}_d"] << i for i in range(5)), values["idle_long"]


def patch_counter(idle, count):
    if not idle:
        after = 0
    elif not count >> 4 & 1:
        after = count + 1
    else:
        after = count
    return after, idle and bool(count >> 4 & 1)


def check(gates):
    problems = []
    for count, idle in itertools.product(range(32), (False, True)):
        got = evaluate(gates, idle, count)
        want = patch_counter(idle, count)
        if got != want:
            problems.append(f"count {count} idle {int(idle)}: gates give {got}, the patch {want}")
    return problems


def change(loaders, idle_first):
    blocks = {}
    for loader, (idle, loads, copied) in loaders.items():
        prefix = f"reload_{loader.removeprefix('u_loader_')}"
        net = lambda name, prefix=prefix, idle=idle: idle if name == "idle" else f"{prefix}_{name}"
        registers = (REGISTERS[-1:] + REGISTERS[:-1]) if idle_first else REGISTERS
        lines = {}
        for register, copy in zip(registers, copied, strict=True):
            lines[register] = (f"register {prefix}_{register} copies {copy} "
                               f"D={net(register + '_d')} -> Q={net(register)}")
        for function, out, pins in GATES:
            connections = " ".join(f"{pin}={net(name)}" for pin, name in pins.items())
            lines[out] = f"gate {function} {prefix}_{out} {connections} -> {OUTPUT_PIN[function]}={net(out)}"
        lines["move"] = f"move {idle} -> {net('idle_long')}: {' '.join(loads)}"
        blocks[loader] = lines
    text = []
    if idle_first:
        text.append("# BIT 4 AND THE IDLE TERM OF EVERY LOADER")
        for loader, lines in blocks.items():
            text += [lines.pop("count4"), lines.pop("idle_long"), lines.pop("move")]
        text.append("")
    for loader, lines in blocks.items():
        text.append(f"# {loader.upper()}")
        text += list(lines.values())
        text.append("")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).parent))
    parser.add_argument("--break", dest="broken", help="drive this gate's output with !idle, to see the check fail")
    args = parser.parse_args()
    gates = [(f, o, {"A": "idle", "B": "idle"}) if o == args.broken else (f, o, p) for f, o, p in GATES]
    gates = [("nor2", o, p) if o == args.broken else (f, o, p) for f, o, p in gates]
    problems = check(gates)
    if problems:
        print(f"reload_change: {len(problems)} states differ from the patch's counter")
        print("\n".join(problems[:8]))
        raise SystemExit(1)
    print("reload_change: the gates match the patch's counter in all 64 states and inputs")
    for name, loaders in GRADES.items():
        header = (f"# Generated by eco/reload_change.py: the counter of {'eco/reload_150.patch' if '150' in name else 'eco/reload.patch'}"
                  " in each loader, and its idle loads moved to idle && idle_count[4].\n\n")
        text = change(loaders, "150" in name)
        if name in REWIRES:
            text += "\n# SLEW AT U_FBUF_CUR_0/U_SRAM/A_DIN[26]\n" + "\n".join(REWIRES[name]) + "\n"
        pathlib.Path(args.out, name).write_text(header + text)
        print(f"reload_change: wrote {pathlib.Path(args.out, name)}")


if __name__ == "__main__":
    main()
