import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")


# Name, master and placement of every component of a DEF
def components(path):
    found = {}
    inside = False
    pending = None
    with open(path) as design:
        for line in design:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return found
            if pending is not None:
                pending[1] += " " + line.strip()
            else:
                match = COMPONENT.match(line)
                if not match:
                    continue
                pending = [match.group(1), match.group(2) + match.group(3).strip()]
            if pending[1].endswith(";"):
                found[pending[0]] = " ".join(pending[1].split())
                pending = None
    raise ValueError(f"{path} has no complete COMPONENTS section")


# An empty string when two DEFs hold the same components at the same
# places, else the first difference
def compare(path, other):
    first = components(path)
    second = components(other)
    if len(first) != len(second):
        return f"{path} holds {len(first)} components and {other} {len(second)}"
    for name, placement in first.items():
        if second.get(name) != placement:
            return f"{name} differs between {path} and {other}"
    return ""
