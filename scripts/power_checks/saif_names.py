#!/usr/bin/env python3
import re
import sys

# OpenSTA's SAIF reader takes no '/' in a name, which the slice's flattened instance names hold (control/_0948_,
# held by OpenSTA as control\/_0948_), but it looks up the quoted first field of an INSTANCE as the instance
# name, so those scopes are written quoted with the divider escaped
# nets with '/' only appear in scopes of the hierarchy, where they name no pin, and are dropped
INSTANCE = re.compile(r"^(\s*)\(INSTANCE (\S+)\s*$")
NET = re.compile(r"^\s*\((\S+) \(T0 ")


def main():
    source, target = sys.argv[1], sys.argv[2]
    quoted = 0
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if "/" in line:
                instance = INSTANCE.match(line)
                net = NET.match(line)
                if instance and "/" in instance.group(2):
                    name = instance.group(2)
                    if '"' in name or "\\" in name:
                        sys.exit(f"saif_names: cannot quote instance {name}")
                    escaped = name.replace("/", "\\\\/")
                    line = f'{instance.group(1)}(INSTANCE "{escaped}" {name.replace("/", ".")}\n'
                    quoted += 1
                elif net and "/" in net.group(1):
                    dropped += 1
                    continue
                elif not line.lstrip().startswith(("(DIVIDER", "//")):
                    sys.exit(f"saif_names: unexpected '/' in {line.strip()}")
            writer.write(line)
    print(f"saif_names: {quoted} instances quoted, {dropped} hierarchy nets dropped")


if __name__ == "__main__":
    main()
