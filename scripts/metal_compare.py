#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_compare.py: SRAM accesses and power, Vt level against metal level
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# Accesses per burst that the metal level leaves out (specification 7.4)
REMOVED = {"u_o2i_even": (256, 256), "u_o2i_odd": (256, 256), "u_phase": (128, 128)}

# Derived saving: gated macro clock cycles per burst at 2.69 pJ a cycle
SAVED_CYCLES = 1280
CYCLE_ENERGY_PJ = 2.69
PERIOD_NS = 1.25


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def table_rows(path, title):
    """Rows of the first simple table after a title, as lists of words."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        fail(f"{path} is missing")
    if title not in lines:
        fail(f"{path} has no section '{title}'")
    rules = [index for index in range(lines.index(title) + 2, len(lines)) if lines[index].startswith("====")]
    if len(rules) < 3:
        fail(f"{path}: the table under '{title}' is cut short")
    header = lines[rules[0] + 1].split()
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        words = line.split()
        if len(words) < 2:
            fail(f"{path}: '{line}' can't be read")
        rows.append(words)
    return header, rows


def accesses(path):
    _, rows = table_rows(path, "SRAM accesses per burst")
    found = {}
    for words in rows:
        if len(words) != 11:
            fail(f"{path}: '{' '.join(words)}' can't be read")
        found[words[0]] = (int(words[7]), int(words[6]))
    return found


def power(path):
    _, rows = table_rows(path, "Power by sign-off group")
    found = {}
    for words in rows:
        if len(words) != 8 or words[0] == "sign-off":
            continue
        found[words[0]] = float(words[6])
    for group in ("clock", "sequential", "combinational", "macro", "sum"):
        if group not in found:
            fail(f"{path} gives no power of the group {group}")
    found["standard cells"] = found["clock"] + found["sequential"] + found["combinational"]
    return found


def burst_interval(path):
    with open(path) as handle:
        match = re.search(r"at (\d+) cycles uses the", handle.read().replace("\n", " "))
    if not match:
        fail(f"{path} gives no burst interval")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()

    before_access = accesses(f"{arguments.before}/sram_accesses.txt")
    after_access = accesses(f"{arguments.after}/sram_accesses.txt")
    before_power = power(f"{arguments.before}/power_groups.txt")
    after_power = power(f"{arguments.after}/power_groups.txt")
    interval = burst_interval(f"{arguments.after}/sram_accesses.txt")

    failed = 0
    print("SRAM accesses per burst, reads / writes")
    print(f"{'SRAM':12s} {'Vt level':>13s} {'metal level':>13s} {'removed':>11s}  needed removal")
    for macro in sorted(before_access):
        if macro not in after_access:
            fail(f"{macro} is missing from the metal level's table")
        reads, writes = before_access[macro]
        new_reads, new_writes = after_access[macro]
        removed = (reads - new_reads, writes - new_writes)
        wanted = REMOVED.get(macro, (0, 0))
        mark = "" if removed == wanted else "  differs"
        failed += mark != ""
        print(f"{macro:12s} {reads:6d} / {writes:4d} {new_reads:6d} / {new_writes:4d} "
              f"{removed[0]:5d} / {removed[1]:3d}  {wanted[0]} / {wanted[1]}{mark}")
    print("")

    print("Power at TT on the workload, mW")
    print(f"{'group':16s} {'Vt level':>9s} {'metal':>9s} {'change':>9s}")
    for group in ("clock", "sequential", "combinational", "standard cells", "macro", "sum"):
        change = after_power[group] - before_power[group]
        print(f"{group:16s} {before_power[group]:9.3f} {after_power[group]:9.3f} {change:+9.3f}")
    derived = SAVED_CYCLES * CYCLE_ENERGY_PJ / (interval * PERIOD_NS)
    measured = before_power["macro"] - after_power["macro"]
    print(f"SRAM saving: measured {measured:.3f} mW, derived {derived:.3f} mW at {interval} cycles a burst "
          f"(both rest on the SRAMs' typical-only views: estimates)")
    print("")

    if failed:
        print(f"FAIL  {failed} SRAMs lose other accesses than specification 7.4 removes")
    else:
        print("PASS  each SRAM loses exactly the accesses of specification 7.4")
    if after_power["sum"] < before_power["sum"]:
        print(f"PASS  total power {after_power['sum']:.3f} mW below the Vt level's {before_power['sum']:.3f} mW")
    else:
        print(f"FAIL  total power {after_power['sum']:.3f} mW not below the Vt level's {before_power['sum']:.3f} mW")
        failed += 1
    if after_power["standard cells"] <= before_power["standard cells"]:
        print(f"PASS  standard-cell power {after_power['standard cells']:.3f} mW, "
              f"no higher than the Vt level's {before_power['standard cells']:.3f} mW")
    else:
        print(f"FAIL  standard-cell power {after_power['standard cells']:.3f} mW above "
              f"the Vt level's {before_power['standard cells']:.3f} mW")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
