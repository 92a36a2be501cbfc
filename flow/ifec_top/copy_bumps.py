import re
import sys

bumps_file, config_file = sys.argv[1:]

# The sources of each rail stand last in the [power] table, from "sources.NET = [" to the closing
# bracket on a line of its own.
with open(bumps_file) as handle:
    bumps = handle.read()
with open(config_file) as handle:
    config = handle.read()
for net in ("VDD", "VSS"):
    block = re.search(rf"^sources\.{net} = \[\n.*?^\]\n", bumps, re.S | re.M)
    if not block:
        sys.exit(f"{bumps_file}: no sources of {net}")
    config, count = re.subn(rf"^sources\.{net} = \[\n.*?^\]\n", lambda match: block.group(0), config,
                            flags=re.S | re.M)
    if count != 1:
        sys.exit(f"{config_file}: {count} source lists of {net}")
with open(config_file, "w") as handle:
    handle.write(config)
print(f"{config_file}: sources of VDD and VSS from {bumps_file}")
