import argparse
import re

parser = argparse.ArgumentParser(description="Write the [frozen] exceptions of the ECO's sign-off configuration "
                                 "from the ECO's edits: the cells that they removed, and the flops and leaf "
                                 "buffers that they added to the clock tree")
parser.add_argument("--edits", required=True, help="the edits that eco/cones.py wrote")
parser.add_argument("--config", required=True, help="the configuration whose exception list is rewritten")
args = parser.parse_args()

removed = []
clocked = []
for line in open(args.edits):
    words = re.findall(r"\{([^}]*)\}", line)
    if not words:
        continue
    if words[0] == "eco_remove":
        removed.append(words[1])
    elif words[0] == "eco_inst" and (words[2].startswith("sg13g2_sdf") or words[1].startswith("eco_clkbuf_leaf")):
        clocked.append(words[1])


def toml_list(names):
    return "\n".join('  "%s",' % name.replace("\\", "\\\\") for name in names)


block = """# BEGIN EXCEPTIONS
# Written by eco/frozen_except.py from the ECO's edits; make eco-frozen writes it again.
# The new flops of the quality mute, on leaves of their units' gates, and the leaf buffers added beside
# full leaves: %d cells on the clock tree. The gates and antenna diodes of the changed registers' old
# cones, which drive nothing after the ECO and were removed: %d cells.
except = [
%s
%s
]
# END EXCEPTIONS
""" % (len(clocked), len(removed), toml_list(clocked), toml_list(removed))

text = open(args.config).read()
start = text.index("# BEGIN EXCEPTIONS")
end = text.index("# END EXCEPTIONS\n") + len("# END EXCEPTIONS\n")
open(args.config, "w").write(text[:start] + block + text[end:])
print("frozen exceptions: %d on the clock tree, %d removed" % (len(clocked), len(removed)))
