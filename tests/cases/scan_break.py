#!/usr/bin/env python3
import re
import sys

mode, source, target = sys.argv[1:4]
text = open(source).read()


def instances(pattern):
    return list(re.finditer(r"^\s*(%s)\s+(\\\S+|\w+)\s*\((.*?)\);" % pattern, text, re.S | re.M))


def reconnect(match, pin, net):
    body = match.group(3)
    new_body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, net), body, count=1)
    if count != 1:
        sys.exit("%s has no %s connection" % (match.group(2), pin))
    return text[:match.start(3)] + new_body + text[match.end(3):]


# Scan input of a flop in the middle of the netlist tied to a functional input
if mode == "scan_input":
    flops = instances(r"SDF[HL]x\w+")
    if not flops:
        sys.exit("no scan flops in %s" % source)
    chosen = flops[len(flops) // 2]
    text = reconnect(chosen, "SI", "apb_pwrite")
    print(chosen.group(2))

# Test enable of the first clock gate taken from a functional input held low
elif mode == "gate_enable":
    gates = instances(r"ICGx\w+")
    if not gates:
        sys.exit("no clock gates in %s" % source)
    chosen = gates[0]
    text = reconnect(chosen, "SE", "apb_psel")
    print(chosen.group(2))

else:
    sys.exit("unknown mode %s" % mode)

open(target, "w").write(text)
