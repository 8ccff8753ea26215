# Strip scan outputs

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the top module's header and declarations
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{source}: no module header")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: no port scan_out")

# Turn the port into a wire
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of scan_out")

open(target, "w").write(text)
print(f"Wrote {target} without the scan_out port")
