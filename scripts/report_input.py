class InputError(Exception):
    """An input report that is missing or that a reader does not understand."""


# A name as the netlist spells it, without the escapes of SPEF or Verilog
def plain(name):
    return name.replace("\\", "")


# A table of names and values, one tab-separated pair a line, keeping the
# least value of a name that comes more than once
def read_pairs(path, what):
    values = {}
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise InputError(f"{path}:{number}: line not understood")
                value = float(fields[1])
                name = plain(fields[0])
                values[name] = min(value, values.get(name, value))
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not values:
        raise InputError(f"{path} holds no {what}")
    return values
