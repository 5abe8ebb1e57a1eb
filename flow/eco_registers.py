"""Lists the registers whose next state differs between the frozen RTL and the ECO's copy."""
import argparse
import os
import re
import subprocess
import sys
import tempfile


def modules_in(path):
    with open(path) as source:
        return re.findall(r"^\s*module\s+(\w+)", source.read(), re.M)


def instance_paths(rtlil, top):
    # RTLIL from synthesis, before flattening: module bodies with their cells
    cells = {}
    module = None
    with open(rtlil) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[-1].lstrip("\\")
                cells.setdefault(module, [])
            elif words[0] == "cell" and module is not None and not words[1].startswith("$"):
                cells[module].append((words[1].lstrip("\\"), words[2].lstrip("\\")))
            elif words[0] == "end" and line.startswith("end"):
                module = None
    paths = {}

    def walk(module, prefix):
        for kind, name in cells.get(module, []):
            path = f"{prefix}{name}"
            paths.setdefault(base_name(kind), []).append(path)
            walk(kind, path + ".")

    walk(top, "")
    return paths


def base_name(name):
    # slang names each elaborated copy, as in wte_apb_regs$wte.u_apb_regs
    return name.lstrip("\\").split("$")[0]


def unproven_registers(module, frozen_files, patched_files, liberty, work):
    script = os.path.join(work, f"{module}.ys")
    log = os.path.join(work, f"{module}.log")
    with open(script, "w") as out:
        for label, files in (("gold", frozen_files), ("gate", patched_files)):
            for path in liberty:
                out.write(f"read_liberty -lib {path}\n")
            out.write(f"read_slang --top {module} {' '.join(files)}\n")
            out.write("proc\nflatten\nopt_clean\n")
            out.write(f"rename {module} {label}\n")
            out.write(f"design -stash {label}\n")
        out.write("design -copy-from gold -as gold gold\n")
        out.write("design -copy-from gate -as gate gate\n")
        out.write("equiv_make gold gate equiv\nhierarchy -top equiv\nasync2sync\n")
        out.write("equiv_simple -seq 2\nequiv_status\n")
        # registers of the ECO's copy, to tell them from other unproven wires
        out.write("design -load gate\nselect -list gate/t:$dff %co:+[Q] gate/t:$dff %d\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed on {module}, see {log}")
    text = open(log).read()
    if "Found a total of" not in text and "are proven and 0 are unproven" not in text:
        sys.exit(f"no equivalence status for {module}, see {log}")
    unproven = set(re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold ", text))
    registers = set(line.split("/", 1)[1] for line in text.splitlines() if line.startswith("gate/"))
    return sorted(unproven & registers), sorted(unproven - registers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="folder of the frozen RTL")
    parser.add_argument("patched", help="folder of the ECO's RTL")
    parser.add_argument("rtlil", help="the ECO synthesis' canonical RTLIL, for the instance paths")
    parser.add_argument("output")
    parser.add_argument("--top", default="wte")
    parser.add_argument("--liberty", nargs="+", default=[], help="kit cells and macros that the RTL instantiates")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.frozen) if name.endswith(".v"))
    if sorted(name for name in os.listdir(args.patched) if name.endswith(".v")) != names:
        sys.exit("the ECO may change files, not add or remove them")
    frozen_files = [os.path.join(args.frozen, name) for name in names]
    patched_files = [os.path.join(args.patched, name) for name in names]
    changed = [name for name in names
               if open(os.path.join(args.frozen, name)).read() != open(os.path.join(args.patched, name)).read()]
    if not changed:
        sys.exit("the ECO changes no RTL file")

    paths = instance_paths(args.rtlil, args.top)
    lines = []
    work = os.path.dirname(os.path.abspath(args.output))
    if True:
        for name in changed:
            for module in modules_in(os.path.join(args.patched, name)):
                registers, others = unproven_registers(module, frozen_files, patched_files, args.liberty, work)
                for wire in others:
                    print(f"{module}: {wire} differs as well, and is no register")
                if module not in paths:
                    sys.exit(f"{module} has no instance under {args.top}")
                for path in paths[module]:
                    lines += [f"{path}.{register}" for register in registers]
                print(f"{module}: {len(registers)} registers changed in {len(paths[module])} instances")
    if not lines:
        sys.exit("no register changed")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"changed register {line}")


main()
