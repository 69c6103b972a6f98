# ============================================================================
# bypass.py : scan chain with one flop left out
# ============================================================================

# Run as: python3 bypass.py INPUT OUTPUT SKIPPED NEXT
# NEXT, the flop after SKIPPED in its chain, takes SKIPPED's scan input.

import re
import sys

source, target, skipped, following = sys.argv[1:5]
text = open(source).read()


def statement(name):
    start = text.find(" \\" + name + " ")
    if start < 0:
        sys.exit(f"instance {name} not found")
    return start, text.index(";", start)


start, end = statement(skipped)
scan_input = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
start, end = statement(following)
match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
text = text[:start + match.start(1)] + scan_input + text[start + match.end(1):]
open(target, "w").write(text)
