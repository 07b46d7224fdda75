# The NETS section of a DEF, net by net
# The Python binding of the database gives no access to a wire's patches
# (RECT): dbWireDecoder.getRect takes references it cannot pass, and
# dbWire.getShape returns an empty box for them. The route and splice steps
# read the patches from the DEF instead.
import re

PATCH = re.compile(r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def entries(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name, rest = entry.split(None, 1)
        nets[name] = rest.split(";")[0]
    return nets


def routing(entry):
    at = entry.find("+ ROUTED")
    return " ".join(entry[at:].split()) if at >= 0 else ""


def patches(entry):
    return [(layer, int(x), int(y), int(x1), int(y1), int(x2), int(y2))
            for layer, x, y, x1, y1, x2, y2 in PATCH.findall(entry)]
