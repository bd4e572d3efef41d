#!/usr/bin/env python3
"""Write the gates that the ECO patch swept into the frozen exceptions of its sign-off configuration."""

import re
import sys

BEGIN = "  # swept gates, written by eco/swept_except.py from build/eco/reports/patch.txt\n"
END = "  # end of swept gates\n"


def main():
    report, config = sys.argv[1], sys.argv[2]
    names = []
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "removed":
                names.append(fields[1])
    if not any(line.startswith("added ") for line in open(report)):
        sys.exit(f"{report} lists no added cell: not a patch report")

    with open(config) as source:
        text = source.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"{config} has no single block of swept gates to replace")
    block = BEGIN + "".join(f'  "{name}",\n' for name in sorted(names)) + END
    text = re.sub(re.escape(BEGIN) + ".*?" + re.escape(END), lambda match: block, text, flags=re.S)
    with open(config, "w") as target:
        target.write(text)
    print(f"{len(names)} swept gates written into {config}")


if __name__ == "__main__":
    main()
