# ============================================================================
# delay_chain.py : buffer chain ahead of one pin of a netlist
# ============================================================================

# Run as: python3 delay_chain.py INPUT OUTPUT INSTANCE PIN COUNT [CELL]
# CELL has pins A and Y, BUFx2_ASAP7_75t_R unless given.
# The netlist is one module as write_verilog gives it, with each instance
# written as 'CELL NAME (.PIN(NET), ...);'.

import re
import sys

source, target, instance, pin, count = sys.argv[1:6]
cell = sys.argv[6] if len(sys.argv) > 6 else "BUFx2_ASAP7_75t_R"
count = int(count)
text = open(source).read()

escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance + " "
start = text.find(" " + escaped)
if start < 0:
    sys.exit(f"instance {instance} not found")
end = text.index(";", start)
statement = text[start:end]
match = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", statement)
if not match:
    sys.exit(f"{instance} has no connected pin {pin}")

chain = [f"delay_chain_{index}" for index in range(count)]
statement = statement[:match.start(1)] + chain[-1] + statement[match.end(1):]
inputs = [match.group(1).strip()] + chain[:-1]
cells = "".join(f" {cell} delay_buffer_{index} (.A({net_in} ), .Y({net_out}));\n"
                for index, (net_in, net_out) in enumerate(zip(inputs, chain)))
wires = "".join(f" wire {net};\n" for net in chain)

text = text[:start] + statement + text[end:]
last = text.rindex("endmodule")
declarations = text.index(" wire ")
text = text[:declarations] + wires + text[declarations:last] + cells + text[last:]
open(target, "w").write(text)
