import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def net_name(parts):
    name = "".join(parts)
    if name.startswith("\\"):
        name = name[1:]
    return name


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.instances = []
        self.assigns = []
        self.ports = {}
        self._parse(Path(path).read_text())

    def _parse(self, text):
        stream = list(tokens(text))
        position = 0
        while stream[position] != "module":
            position += 1
        while stream[position] != ";":
            position += 1
        position += 1
        statement = []
        for token in stream[position:]:
            if token == "endmodule":
                break
            if token == ";":
                self._statement(statement)
                statement = []
            else:
                statement.append(token)

    def _statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout"):
            self._declaration(head, words[1:])
        elif head in ("wire", "reg", "supply0", "supply1"):
            return
        elif head == "assign":
            equals = words.index("=")
            self.assigns.append((net_name(words[1:equals]), net_name(words[equals + 1:])))
        else:
            self._instance(words)

    def _declaration(self, direction, words):
        bits = None
        if words and words[0] == "[":
            close = words.index("]")
            high, low = int(words[1]), int(words[3])
            bits = range(min(high, low), max(high, low) + 1)
            words = words[close + 1:]
        for word in words:
            if word == ",":
                continue
            name = net_name([word])
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction

    def _instance(self, words):
        master = words[0]
        position = 1
        if words[position] == "#":
            depth = 0
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = net_name([words[position]])
        position += 1
        pins = {}
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                start = position + 3
                depth = 1
                end = start
                while depth:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                    end += 1
                pins[pin] = net_name(words[start:end - 1])
                position = end
            else:
                position += 1
        self.instances.append(Instance(master, name, pins))


class CellModels:
    def __init__(self, model_dir):
        self.outputs = {}
        self.inputs = {}
        self.kind = {}
        self.headers = {}
        paths = sorted(Path(model_dir).glob("asap7sc7p5t_*.v")) + [Path(model_dir) / "empty.v"]
        for path in paths:
            text = path.read_text()
            for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
                name, ports, body = match.groups()
                ports = ports or ""
                base = VT_SUFFIX.sub("", name)
                self.headers[base] = [port.strip() for port in ports.split(",") if port.strip()]
                self.outputs[base] = set(self._names(body, "output"))
                self.inputs[base] = set(self._names(body, "input"))
                self.kind[base] = self._kind(base, body)

    @staticmethod
    def _names(body, direction):
        names = []
        for line in re.findall(rf"^\s*{direction}\s+([^;]+);", body, re.M):
            names += [name.strip() for name in line.split(",")]
        return names

    @staticmethod
    def _kind(base, body):
        function = body.split("// Timing")[0]
        if base.startswith("ICG"):
            return "clock_gate"
        if "altos_dff" in function:
            return "flop"
        if "altos_latch" in function:
            return "latch"
        primitives = re.findall(r"^\s*(\w+)\s*\(", function, re.M)
        if primitives == ["buf"]:
            return "buffer"
        if primitives == ["not"]:
            return "inverter"
        return "logic"

    def base(self, master):
        return VT_SUFFIX.sub("", master)

    def known(self, master):
        return self.base(master) in self.kind
