#!/usr/bin/env python3
# lirone_pri DEF splice for ECO routing

import re
import sys

ENTRY_SECTIONS = ("VIAS", "NETS")
CONNECTIONS = re.compile(r"^(\s*- \S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)")
WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def read_def(path):
    """Split a DEF into its plain lines and the entries of VIAS and NETS, by name."""
    plain = []
    entries = {section: {} for section in ENTRY_SECTIONS}
    section = None
    entry = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if section is None:
                if words and words[0] in ENTRY_SECTIONS and words[-1] == ";":
                    section = words[0]
                plain.append(line)
                continue
            if entry is None and words[:2] == ["END", section]:
                section = None
                plain.append(line)
                continue
            if entry is None:
                if words[:1] != ["-"]:
                    raise SystemExit(f"{path}: unexpected line in {section}: {line.strip()}")
                entry = [words[1], line]
            else:
                entry.append(line)
            if line.rstrip().endswith(";"):
                name, text = entry[0], "".join(entry[1:])
                if name in entries[section]:
                    raise SystemExit(f"{path}: {section} lists {name} twice")
                entries[section][name] = text
                entry = None
    if section is not None:
        raise SystemExit(f"{path}: {section} has no END")
    return plain, entries


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def splice(base_path, routed_path, names_path, names_out_path, wiring_out_path):
    """Write the listed nets, once bare and once with their routes and the router's new vias,
    as two DEFs to read over the base."""
    base_plain, base = read_def(base_path)
    _, routed = read_def(routed_path)
    names = read_names(names_path)

    # Keep the vias of the base and add only the router's new ones
    new_vias = {}
    for name, text in routed["VIAS"].items():
        if name not in base["VIAS"]:
            new_vias[name] = text
        elif text != base["VIAS"][name]:
            raise SystemExit(f"via {name} differs between {base_path} and {routed_path}")

    missing = [name for name in names if name not in routed["NETS"]]
    if missing:
        raise SystemExit(f"{routed_path} lacks {len(missing)} listed nets, first {missing[0]}")

    header = []
    for line in base_plain:
        header.append(line)
        if line.startswith("UNITS"):
            break
    with open(names_out_path, "w") as out:
        out.writelines(header)
        out.write(f"NETS {len(names)} ;\n")
        out.writelines(f"    - {name} ;\n" for name in names)
        out.write("END NETS\nEND DESIGN\n")

    # Leave out the connections, which are in the base already
    with open(wiring_out_path, "w") as out:
        out.writelines(header)
        out.write(f"VIAS {len(new_vias)} ;\n")
        out.writelines(new_vias.values())
        out.write("END VIAS\n")
        out.write(f"NETS {len(names)} ;\n")
        out.writelines(CONNECTIONS.sub(r"\1", routed["NETS"][name], count=1) for name in names)
        out.write("END NETS\nEND DESIGN\n")
    print(f"Spliced {len(names)} nets and {len(new_vias)} new vias into {wiring_out_path}")


def fix(base_path, names_path, out_path):
    """Copy a DEF with every net's wiring FIXED but the listed nets'. The detailed router keeps
    fixed wiring as it is, checks new wiring against it with every rule, and rips up only the
    rest."""
    listed = set(read_names(names_path))
    section = None
    net = None
    fixed = 0
    with open(base_path) as stream, open(out_path, "w") as out:
        for line in stream:
            words = line.split()
            if section is None:
                if words[:1] == ["NETS"] and words[-1] == ";":
                    section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif words[:1] == ["-"]:
                net = words[1]
            if section and net is not None and net not in listed and "+ ROUTED " in line:
                line = line.replace("+ ROUTED ", "+ FIXED ", 1)
                fixed += 1
            out.write(line)
    print(f"Fixed the wiring of {fixed} nets, left {len(listed)} listed nets free, in {out_path}")


def split_wiring(text):
    """Connections and properties of a net entry, and its wiring."""
    found = WIRING.search(text)
    if found is None:
        return text.rstrip().rstrip(";").rstrip(), ""
    return text[:found.start()].rstrip(), text[found.start():]


def compare(before_path, after_path, routed_path, names_path):
    """Fail unless only the listed nets' wiring changed, and to the router's wiring."""
    before_plain, before = read_def(before_path)
    after_plain, after = read_def(after_path)
    _, routed = read_def(routed_path)
    listed = set(read_names(names_path))
    faults = []

    # Every line outside VIAS and NETS, the power grid, cells and pins included
    if before_plain != after_plain:
        kept = set(after_plain)
        changed = [line for line in before_plain if line not in kept]
        faults.append(f"{len(changed)} lines outside VIAS and NETS differ, first: "
                      f"{changed[0].strip() if changed else 'section counts'}")

    for name, text in before["VIAS"].items():
        if after["VIAS"].get(name) != text:
            faults.append(f"via {name} changed")

    if set(before["NETS"]) != set(after["NETS"]):
        faults.append("the set of nets changed")
    held = [name for name in before["NETS"] if name not in listed]
    changed = [name for name in held if after["NETS"].get(name) != before["NETS"][name]]
    for name in changed[:10]:
        faults.append(f"held net {name} changed")
    print(f"Held nets compared: {len(held)}, identical {len(held) - len(changed)}, changed {len(changed)}")

    # Listed nets keep their connections and take the router's wiring
    spliced = 0
    for name in sorted(listed):
        head_before, _ = split_wiring(before["NETS"].get(name, ""))
        head_after, wiring_after = split_wiring(after["NETS"].get(name, ""))
        _, wiring_routed = split_wiring(routed["NETS"].get(name, ""))
        if head_after != head_before:
            faults.append(f"listed net {name} changed its connections")
        elif wiring_after != wiring_routed:
            faults.append(f"listed net {name} differs from the routed wiring")
        else:
            spliced += 1
    print(f"Listed nets with the routed wiring and their own connections: {spliced} of {len(listed)}")
    for fault in faults[:20]:
        print(f"Splice check: {fault}")
    if faults:
        raise SystemExit(1)


if __name__ == "__main__":
    commands = {"splice": (splice, 5), "compare": (compare, 4), "fix": (fix, 3)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        raise SystemExit("usage: splice_def.py splice BASE.def ROUTED.def NETS.txt NAMES_OUT.def WIRING_OUT.def\n"
                         "       splice_def.py compare BEFORE.def AFTER.def ROUTED.def NETS.txt\n"
                         "       splice_def.py fix BASE.def NETS.txt OUT.def")
    commands[sys.argv[1]][0](*sys.argv[2:])
