# ----------------------------------------------------------------------------
# remove_port.py : turns output ports of a netlist's top into wires
# ----------------------------------------------------------------------------
import re
import sys

source, target, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"remove_port: no module {top} in {source}")

names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"remove_port: {top} has no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {source}")

open(target, "w").write(text)
