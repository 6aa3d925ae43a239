import re
import sys

path = sys.argv[1]
text = open(path).read()
arc = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)', text)
if not arc:
    sys.exit(f"{path}: no setup arc")
later = f"{float(arc.group(1)) + 100:.5f}"
text = text[:arc.start(1)] + later + text[arc.end(1):]
open(path, "w").write(text)
print(f"{path}: first setup arc {arc.group(1)} -> {later} ps")
