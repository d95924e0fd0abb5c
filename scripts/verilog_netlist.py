"""Reader for the flat structural Verilog that the layout tools write."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire"}


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable netlist text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Netlist:
    """Ports, instances and assignments of one module.

    A net is named as the netlist writes it, with a bit select where there is
    one (scan_in[3]). Each instance pin maps to a list of nets, most to one.
    """

    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.assigns = []


def _net(stream, index):
    kind, value = stream[index]
    if kind == "constant":
        return value, index + 1
    if kind not in ("name", "escaped"):
        raise ValueError(f"expected a net, found {value!r}")
    index += 1
    if index < len(stream) and stream[index][1] == "[":
        select = stream[index + 1][1]
        if stream[index + 2][1] != "]":
            raise ValueError(f"part select on {value} is not supported")
        value = f"{value}[{select}]"
        index += 3
    return value, index


def _expression(stream, index):
    if stream[index][1] == "{":
        nets = []
        index += 1
        while stream[index][1] != "}":
            net, index = _net(stream, index)
            nets.append(net)
            if stream[index][1] == ",":
                index += 1
        return nets, index + 1
    net, index = _net(stream, index)
    return [net], index


def _statement_end(stream, index):
    while stream[index][1] != ";":
        index += 1
    return index + 1


def read(path, top=None):
    stream = list(tokens(open(path).read()))
    netlists = {}
    index = 0
    while index < len(stream):
        if stream[index] != ("name", "module"):
            index += 1
            continue
        netlist = Netlist()
        netlist.name = stream[index + 1][1]
        index = _statement_end(stream, index)
        while stream[index] != ("name", "endmodule"):
            kind, word = stream[index]
            if word in DECLARATIONS and kind == "name":
                index += 1
                width = None
                if stream[index][1] == "[":
                    width = (int(stream[index + 1][1]), int(stream[index + 3][1]))
                    index += 5
                while stream[index][1] != ";":
                    if stream[index][1] != ",":
                        if word != "wire":
                            netlist.ports[stream[index][1]] = (word, width)
                    index += 1
                index += 1
            elif word == "assign" and kind == "name":
                target, index = _net(stream, index + 1)
                if stream[index][1] != "=":
                    raise ValueError(f"assign to {target} without '='")
                sources, index = _expression(stream, index + 1)
                netlist.assigns.append((target, sources[0]))
                index = _statement_end(stream, index)
            elif kind in ("name", "escaped"):
                master = word
                instance = stream[index + 1][1]
                pins = {}
                index += 2
                if stream[index][1] != "(":
                    raise ValueError(f"instance {instance} of {master} has no pin list")
                index += 1
                while stream[index][1] != ")":
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    if stream[index][1] != ".":
                        raise ValueError(f"instance {instance} connects pins by order")
                    pin = stream[index + 1][1]
                    index += 2
                    if stream[index][1] != "(":
                        raise ValueError(f"pin {pin} of {instance} has no connection")
                    index += 1
                    if stream[index][1] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], index = _expression(stream, index)
                    if stream[index][1] != ")":
                        raise ValueError(f"pin {pin} of {instance} is not closed")
                    index += 1
                netlist.instances[instance] = (master, pins)
                index = _statement_end(stream, index)
            else:
                raise ValueError(f"unexpected {word!r} in module {netlist.name}")
        netlists[netlist.name] = netlist
        index += 1
    if not netlists:
        raise ValueError(f"{path} holds no module")
    if top is None:
        if len(netlists) != 1:
            raise ValueError(f"{path} holds {len(netlists)} modules; name the top")
        return next(iter(netlists.values()))
    if top not in netlists:
        raise ValueError(f"{path} has no module {top}")
    return netlists[top]
