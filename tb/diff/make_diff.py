#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_diff.py
# Design sources of the port compare against a release
# ----------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys

PREFIX = "ref_"
PACKAGE_FIRST = "fb_tables_pkg.sv"
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.MULTILINE)


class DiffError(Exception):
    pass


def git(repository, *arguments):
    try:
        result = subprocess.run(["git", "-C", str(repository), *arguments], capture_output=True, text=True)
    except FileNotFoundError:
        raise DiffError("git is not installed")
    if result.returncode != 0:
        raise DiffError(f"git {' '.join(arguments)}: {result.stderr.strip() or 'failed'}")
    return result.stdout


def reference_sources(repository, reference):
    git(repository, "rev-parse", "--git-dir")
    try:
        commit = git(repository, "rev-parse", "--verify", "--quiet", f"{reference}^{{commit}}").strip()
    except DiffError:
        raise DiffError(f"reference commit {reference} is not in the history")
    names = [line for line in git(repository, "ls-tree", "--name-only", commit, "rtl/").split()
             if line.endswith(".sv")]
    if not names:
        raise DiffError(f"commit {reference} holds no rtl/*.sv")
    return commit, {pathlib.PurePosixPath(name).name: git(repository, "show", f"{commit}:{name}") for name in names}


def working_sources(repository):
    paths = sorted((repository / "rtl").glob("*.sv"))
    if not paths:
        raise DiffError(f"no sources in {repository / 'rtl'}")
    return {path.name: path.read_text() for path in paths}


# Every module and package of the reference is renamed wherever its name stands as a whole
# identifier, so that both designs elaborate side by side. The kit's macros and the bench's
# cell models are not declared in rtl/ and keep their names.
def rename(sources):
    names = set()
    for text in sources.values():
        names.update(DECLARATION.findall(text))
    if "tarvos_fb" not in names:
        raise DiffError("the reference declares no module tarvos_fb")
    pattern = re.compile(r"(?<![\w$])(" + "|".join(sorted(names, key=len, reverse=True)) + r")(?![\w$])")
    renamed = {PREFIX + name: pattern.sub(lambda match: PREFIX + match.group(1), text)
               for name, text in sources.items()}
    for name, text in renamed.items():
        left = [declared for declared in DECLARATION.findall(text) if not declared.startswith(PREFIX)]
        if left:
            raise DiffError(f"{name}: {', '.join(left)} not renamed")
    return renamed


def ports(text, module):
    match = re.search(rf"^module\s+{module}\b(.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise DiffError(f"no header of module {module}")
    header = match.group(1)
    if not re.search(r"parameter\s+int\s+LANES\b", header):
        raise DiffError(f"module {module} has no parameter LANES")
    found = []
    for line in header.splitlines():
        port = PORT.match(line)
        if port:
            found.append((port.group(1), re.sub(r"\s+", "", port.group(2) or ""), port.group(3)))
    declared = len(re.findall(r"^\s*(?:input|output|inout)\b", header, re.MULTILINE))
    if len(found) != declared:
        raise DiffError(f"module {module}: {declared} ports declared, {len(found)} parsed")
    if not any(direction == "output" for direction, _, _ in found):
        raise DiffError(f"module {module}: no output port parsed")
    return found


def apply_plant(sources, plant):
    changed = []
    for name, text in sources.items():
        result = subprocess.run(["sed", "-f", str(plant)], input=text, capture_output=True, text=True)
        if result.returncode != 0:
            raise DiffError(f"sed -f {plant}: {result.stderr.strip()}")
        if result.stdout != text:
            sources[name] = result.stdout
            changed.append(name)
    if len(changed) != 1:
        raise DiffError(f"plant {plant} changes {len(changed)} files ({', '.join(changed) or 'none'}), not one")
    return changed[0]


# ----------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------

def compare_block(port_list):
    outputs = [(width, name) for direction, width, name in port_list if direction == "output"]
    column = max(len(name) for _, _, name in port_list)
    lines = [
        "",
        "  // ----------------------------------------------------------------",
        "  // Reference design",
        "  // ----------------------------------------------------------------",
        "",
    ]
    for width, name in outputs:
        lines.append(f"  logic {width:<7}reference_{name};")
    lines += ["", f"  {PREFIX}tarvos_fb #(", "    .LANES (LANES)", "  ) u_reference ("]
    connections = []
    for direction, _, name in port_list:
        signal = f"reference_{name}" if direction == "output" else name
        connections.append(f"    .{name:<{column}} ({signal})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // ----------------------------------------------------------------",
        "  // Port compare",
        "  // ----------------------------------------------------------------",
        "",
        "  // Each rising edge compares the values that it samples, and the",
        "  // first edge with a difference ends the run. Cycles are counted",
        "  // from 0 at the first edge of each clock, as the bench counts clk.",
        "  longint diff_clk_cycles = 0;",
        "  longint diff_reg_cycles = 0;",
        "  bit     diff_failed = 1'b0;",
        "",
        "  function automatic bit diff_ports(input string clock);",
        "    bit differ = 1'b0;",
    ]
    for _, name in outputs:
        lines += [
            f"    if ({name} !== reference_{name}) begin",
            f'      $display("DIFF FAIL: %s edge at %0t, clk cycle %0d, reg_clk cycle %0d: {name} %h, reference %h",',
            f"               clock, $time, diff_clk_cycles, diff_reg_cycles, {name}, reference_{name});",
            "      differ = 1'b1;",
            "    end",
        ]
    lines += [
        "    return differ;",
        "  endfunction",
        "",
        "  always @(posedge clk) begin",
        "    if (!diff_failed && diff_ports(\"clk\")) begin",
        "      diff_failed = 1'b1;",
        "      $finish;",
        "    end",
        "    diff_clk_cycles++;",
        "  end",
        "",
        "  always @(posedge reg_clk) begin",
        "    if (!diff_failed && diff_ports(\"reg_clk\")) begin",
        "      diff_failed = 1'b1;",
        "      $finish;",
        "    end",
        "    diff_reg_cycles++;",
        "  end",
        "",
        "  final",
        "    if (!diff_failed)",
        f'      $display("DIFF PASS: {len(outputs)} ports equal in %0d clk and %0d reg_clk cycles",',
        "               diff_clk_cycles, diff_reg_cycles);",
        "",
    ]
    return "\n".join(lines)


def wrapper(text, port_list, reference, commit):
    end = text.rfind("endmodule")
    if end < 0:
        raise DiffError("rtl/tarvos_fb.sv has no endmodule")
    note = (f"// Generated by tb/diff/make_diff.py from rtl/tarvos_fb.sv, with the design of commit\n"
            f"// {reference} ({commit[:12]}) and the port compare added.\n\n")
    return note + text[:end].rstrip() + "\n" + compare_block(port_list) + "\n" + text[end:]


# ----------------------------------------------------------------
# Output
# ----------------------------------------------------------------

def write(path, text):
    if path.exists() and path.read_text() == text:
        return
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def ordered(names, first):
    return sorted(names, key=lambda name: (name != first, name))


def main():
    parser = argparse.ArgumentParser(description="Write the design sources of the port compare.")
    parser.add_argument("--repository", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--reference", required=True, help="commit of the reference RTL")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the sources and design.f")
    parser.add_argument("--plant", type=pathlib.Path, help="sed script applied to the working-tree RTL")
    arguments = parser.parse_args()

    try:
        commit, old = reference_sources(arguments.repository, arguments.reference)
        old = rename(old)
        new = working_sources(arguments.repository)
        planted = apply_plant(new, arguments.plant) if arguments.plant else None
        if "tarvos_fb.sv" not in new:
            raise DiffError("rtl/tarvos_fb.sv missing")

        new_ports = ports(new["tarvos_fb.sv"], "tarvos_fb")
        old_ports = ports(old[PREFIX + "tarvos_fb.sv"], PREFIX + "tarvos_fb")
        if new_ports != old_ports:
            difference = sorted(set(new_ports) ^ set(old_ports))
            raise DiffError(f"the tops' ports differ: {difference or 'in order'}")
        new["tarvos_fb.sv"] = wrapper(new["tarvos_fb.sv"], new_ports, arguments.reference, commit)
    except DiffError as error:
        print(f"make_diff: {error}", file=sys.stderr)
        return 1

    # stale copies of files that left rtl/ are not listed
    files = []
    for name in ordered(old, PREFIX + PACKAGE_FIRST):
        write(arguments.out / "reference" / name, old[name])
        files.append(arguments.out / "reference" / name)
    for name in ordered(new, PACKAGE_FIRST):
        write(arguments.out / "design" / name, new[name])
        files.append(arguments.out / "design" / name)
    write(arguments.out / "design.f", "".join(f"{path}\n" for path in files))

    outputs = sum(1 for direction, _, _ in new_ports if direction == "output")
    print(f"reference {arguments.reference} ({commit[:12]}): {len(old)} files renamed with {PREFIX}, "
          f"{len(new)} working-tree files, {outputs} output ports compared"
          + (f", plant {arguments.plant.name} in rtl/{planted}" if planted else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
