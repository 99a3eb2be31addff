"""The [frozen] except list of the ECO row's sign-off configuration

    python3 flow/eco/except_list.py REMOVED.txt signoff/gcd_row_eco.toml --write
    python3 flow/eco/except_list.py REMOVED.txt signoff/gcd_row_eco.toml --check

REMOVED.txt is the edit step's list of the dead gates that it removed
(5_4_eco_removed.txt in the ECO variant's reports). --write replaces the
list under 'except = [' in the configuration's [frozen] table with those
names, sorted, four a line; --check ends with status 1 when the list and
the report differ, and names the difference.
"""
import re
import sys


def main(removed_path, config_path, mode):
    removed = sorted({line.strip() for line in open(removed_path) if line.strip()})
    if not removed:
        sys.exit(f"except_list: no cell in {removed_path}")
    text = open(config_path).read()
    frozen = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not frozen:
        sys.exit(f"except_list: no [frozen] table in {config_path}")
    listed = re.search(r"^except = \[\n(.*?)^\]\n", frozen.group(1), re.M | re.S)
    if not listed:
        sys.exit(f"except_list: no except list in the [frozen] table of {config_path}")
    names = re.findall(r'"([^"]+)"', listed.group(1))
    if mode == "--check":
        missing = sorted(set(removed) - set(names))
        extra = sorted(set(names) - set(removed))
        if missing or extra:
            print(f"except_list: {len(missing)} removed cells not listed (such as {missing[:3]}), "
                  f"{len(extra)} listed cells not removed (such as {extra[:3]})")
            sys.exit(1)
        print(f"except_list: the {len(names)} listed cells are the removed ones")
        return
    lines = []
    for start in range(0, len(removed), 4):
        lines.append("  " + " ".join(f'"{name}",' for name in removed[start:start + 4]))
    lines[-1] = lines[-1].rstrip(",")
    body = "\n".join(lines) + "\n"
    begin = frozen.start(1) + listed.start(1)
    end = frozen.start(1) + listed.end(1)
    open(config_path, "w").write(text[:begin] + body + text[end:])
    print(f"except_list: {len(removed)} cells written to {config_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[3] not in ("--write", "--check"):
        sys.exit(__doc__)
    main(*sys.argv[1:])
