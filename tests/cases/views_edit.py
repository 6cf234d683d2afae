#!/usr/bin/env python3
import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()


def replace(pattern, replacement, flags=re.S):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit("%s: no match for %s in %s" % (mode, pattern, source))


# LEF: a response data pin moved from the south edge to the west edge
if mode == "moved_pin":
    replace(r"(  PIN noc_rsp_data\[100\]\n.*?PORT\n)\s*LAYER \S+ ;\n\s*RECT [^;]*;",
            r"\1      LAYER M4 ;\n        RECT  0 30 0.216 30.024 ;")

# LEF: M7 obstructed over the whole die, as the abstract writer leaves it
elif mode == "closed_track":
    replace(r"(    LAYER M7 ;\n)(     RECT [^\n]*\n)+", r"\1     RECT  0 0 %s %s ;\n"
            % tuple(re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()))

# LEF: the outline one row lower
elif mode == "low_outline":
    replace(r"SIZE (\S+) BY (\S+) ;", lambda match: "SIZE %s BY %.3f ;" % (
        match.group(1), float(match.group(2)) - 0.27))

# Liberty: one input pin left out
elif mode == "missing_pin":
    replace(r"\n    pin\(\"lmem_wr_ready\"\) \{\n.*?\n    \}\n", "\n")

# Liberty: an output pin turned into an input
elif mode == "turned_pin":
    replace(r"(\n    pin\(\"apb_pready\"\) \{\n      direction : )output;", r"\1input;")

# Liberty: a line that is no Liberty statement
elif mode == "garbled":
    replace(r"(\n  nom_voltage[^\n]*\n)", r"\1  nom_voltage 0.63\n")

# Liberty: the fast corner's model under the slow corner's name
elif mode == "fast_as_slow":
    replace(r"library \(\w+\)", "library (rosefinch_pfs_SS)")
    replace(r"nom_temperature( *): [^;]*;", r"nom_temperature\1: 100.0;")
    replace(r"nom_voltage( *): [^;]*;", r"nom_voltage\1: 0.63;")

# SDC: the constraints as written in the flow, sourcing the sign-off helper
elif mode == "sourcing_sdc":
    text = "source /opt/signoff/sdc.tcl\n" + text

else:
    sys.exit("unknown mode %s" % mode)

open(target, "w").write(text)
