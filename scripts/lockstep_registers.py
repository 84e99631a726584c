#!/usr/bin/env python3
"""Registers of two copies of the correlator RTL, paired by hierarchical name, and the lockstep comparison module."""
import argparse
import fnmatch
import os
import re
import sys


class ReadError(Exception):
    pass


# Kit cells that pass a clock through, by output pin: the input pin that drives it
CLOCK_CELLS = {"sg13g2_slgcp_1": {"GCLK": "CLK"}}

TYPE_KEYWORDS = {"logic", "bit", "reg", "wire", "int", "integer", "byte", "shortint", "longint", "real",
                 "realtime", "time"}
SKIP_BLOCKS = {"function": "endfunction", "task": "endtask", "property": "endproperty",
               "sequence": "endsequence", "covergroup": "endgroup", "clocking": "endclocking"}
TOKEN = re.compile(r"""
    (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>(?:\d[\d_]*)?'s?[bodhBODH]\s*[0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d[\d_]*(?:\.\d+)?)
  | (?P<name>\$?[A-Za-z_][\w$]*)
  | (?P<operator><<<=|>>>=|<<=|>>=|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|::|\+\+|--|\+:|-:|'\{|[^\s])
""", re.X)


def strip_comments(text):
    out = []
    index = 0
    while index < len(text):
        if text.startswith("//", index):
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise ReadError("unterminated block comment")
            out.append(" " * (end + 2 - index))
            index = end + 2
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            out.append(text[index:end + 1])
            index = end + 1
        else:
            out.append(text[index])
            index += 1
    return "".join(out)


def tokenize(text):
    return [match.group(0) for match in TOKEN.finditer(text)]


def matching(tokens, start, opening, closing):
    """Index of the token that closes the group opened at tokens[start]."""
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise ReadError(f"no closing {closing} for {opening} at token {start}")


def statement_end(tokens, start):
    """Index of the ';' that ends the statement starting at start, outside any brackets."""
    depth = 0
    for index in range(start, len(tokens)):
        token = tokens[index]
        if token in ("(", "[", "{", "'{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        elif token == ";" and depth == 0:
            return index
    raise ReadError(f"no ';' after token {start}")


def block_end(tokens, start):
    """Index of the last token of the procedural statement starting at start."""
    token = tokens[start]
    if token == "begin":
        depth = 0
        for index in range(start, len(tokens)):
            if tokens[index] in ("begin", "fork"):
                depth += 1
            elif tokens[index] in ("end", "join", "join_any", "join_none"):
                depth -= 1
                if depth == 0:
                    # an else belongs to the statement
                    if index + 1 < len(tokens) and tokens[index + 1] == "else":
                        return block_end(tokens, index + 2)
                    return index
        raise ReadError("no end for begin")
    if token in ("if", "for", "while", "foreach", "repeat"):
        close = matching(tokens, start + 1, "(", ")")
        end = block_end(tokens, close + 1)
        if token == "if" and end + 1 < len(tokens) and tokens[end + 1] == "else":
            return block_end(tokens, end + 2)
        return end
    if token in ("case", "casez", "casex", "unique", "priority"):
        depth = 0
        for index in range(start, len(tokens)):
            if tokens[index] in ("case", "casez", "casex"):
                depth += 1
            elif tokens[index] == "endcase":
                depth -= 1
                if depth == 0:
                    return index
        raise ReadError("no endcase")
    return statement_end(tokens, start)


def split_top(tokens, separator=","):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in ("(", "[", "{", "'{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return [part for part in parts if part]


class Scope:
    """A module body or a generate block in it."""

    def __init__(self, kind, label=None, variable=None, first=None, condition=None, bound=None, parent=None):
        self.kind = kind
        self.label = label
        self.variable = variable
        self.first = first
        self.condition = condition
        self.bound = bound
        self.parent = parent
        self.declared = {}
        self.assigns = []
        self.registers = []
        self.instances = []
        self.children = []


class Module:
    def __init__(self, name, file):
        self.name = name
        self.file = file
        self.ports = {}
        self.port_types = {}
        self.port_order = []
        self.parameters = {}
        self.body = Scope("module")


class Design:
    def __init__(self, folder, files):
        self.folder = folder
        self.modules = {}
        self.packages = {}
        self.type_names = set()
        self.constants = {}
        texts = []
        for path in files:
            with open(path) as handle:
                texts.append((path, strip_comments(handle.read())))
        for path, text in texts:
            for match in re.finditer(r"\btypedef\b[^;{]*?(?:\{.*?\}\s*)?(?<![\w$])([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*;", text, re.S):
                self.type_names.add(match.group(1))
        for path, text in texts:
            self.read_file(path, text)

    def read_file(self, path, text):
        tokens = tokenize(text)
        index = 0
        while index < len(tokens):
            if tokens[index] == "package":
                name = tokens[index + 1]
                end = tokens.index("endpackage", index)
                self.packages[name] = path
                self.read_constants(tokens[index + 3:end], self.constants)
                index = end + 1
            elif tokens[index] == "module":
                name = tokens[index + 1]
                end = tokens.index("endmodule", index)
                if name in self.modules:
                    raise ReadError(f"module {name} is defined twice")
                module = Module(name, path)
                self.read_module(module, tokens[index + 2:end])
                self.modules[name] = module
                index = end + 1
            else:
                index += 1

    def read_constants(self, tokens, table):
        index = 0
        while index < len(tokens):
            if tokens[index] in ("localparam", "parameter"):
                end = statement_end(tokens, index)
                self.read_parameter(tokens[index + 1:end], table)
                index = end + 1
            elif tokens[index] in SKIP_BLOCKS:
                index = tokens.index(SKIP_BLOCKS[tokens[index]], index) + 1
            else:
                index += 1

    @staticmethod
    def read_parameter(tokens, table):
        for part in split_top(tokens):
            if "=" not in part:
                continue
            equal = part.index("=")
            table[part[equal - 1]] = part[equal + 1:]

    def read_module(self, module, tokens):
        index = 0
        # header: imports, parameters, ports
        while tokens[index] == "import":
            index = statement_end(tokens, index) + 1
        if tokens[index] == "#":
            close = matching(tokens, index + 1, "(", ")")
            for part in split_top(tokens[index + 2:close]):
                words = [word for word in part if word != "parameter"]
                self.read_parameter(words, module.parameters)
            index = close + 1
        if tokens[index] == "(":
            close = matching(tokens, index, "(", ")")
            direction = None
            for part in split_top(tokens[index + 1:close]):
                if part[0] in ("input", "output", "inout"):
                    direction = part[0]
                if direction is None:
                    raise ReadError(f"{module.file}: module {module.name} has a port without direction")
                name, dimensions = declared_name(part)
                module.ports[name] = direction
                module.port_types[name] = [word for word in part[:part.index(name)]
                                           if word not in ("input", "output", "inout")]
                module.port_order.append(name)
                module.body.declared[name] = dimensions
            index = close + 1
        if tokens[index] != ";":
            raise ReadError(f"{module.file}: module {module.name}: header not understood")
        self.read_items(module, module.body, tokens, index + 1, len(tokens))

    def read_items(self, module, scope, tokens, index, stop):
        while index < stop:
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < stop else ""

            if token == ";" or token in ("generate", "endgenerate"):
                index += 1
            elif token == ":" and tokens[index - 1] == "end":
                index += 2
            elif token in ("always_ff", "always"):
                index = self.read_always(module, scope, tokens, index)
            elif token == "always_latch":
                raise ReadError(f"{module.file}: module {module.name} holds a latch, which the pairing does not read")
            elif token in ("always_comb", "initial", "final"):
                index = block_end(tokens, index + 1) + 1
            elif token in SKIP_BLOCKS:
                index = tokens.index(SKIP_BLOCKS[token], index) + 1
            elif token in ("localparam", "parameter"):
                end = statement_end(tokens, index)
                self.read_parameter(tokens[index + 1:end], module.parameters)
                index = end + 1
            elif token == "assign":
                end = statement_end(tokens, index)
                part = tokens[index + 1:end]
                if "=" in part:
                    equal = part.index("=")
                    scope.assigns.append((part[:equal], part[equal + 1:]))
                index = end + 1
            elif token in ("typedef", "import", "genvar", "default"):
                index = statement_end(tokens, index) + 1
            elif token in ("assert", "assume", "cover", "restrict"):
                index = statement_end(tokens, index) + 1
            elif token == "for":
                index = self.read_generate_for(module, scope, tokens, index)
            elif token == "if":
                index = self.read_generate_if(module, scope, tokens, index)
            elif token == "begin":
                close = self.generate_block_end(tokens, index)
                self.read_items(module, scope, tokens, index + 1, close)
                index = close + 1
            elif following == ":" and tokens[index + 2] in ("assert", "assume", "cover"):
                index = statement_end(tokens, index) + 1
            elif token in TYPE_KEYWORDS or token in self.type_names or token in ("var", "signed", "unsigned"):
                end = statement_end(tokens, index)
                for part in split_top(tokens[index:end]):
                    name, dimensions = declared_name(part)
                    scope.declared[name] = dimensions
                index = end + 1
            elif re.fullmatch(r"[A-Za-z_]\w*", token) and (following == "#" or
                                                         (re.fullmatch(r"[A-Za-z_]\w*", following)
                                                          and tokens[index + 2] == "(")):
                index = self.read_instance(module, scope, tokens, index)
            else:
                raise ReadError(f"{module.file}: module {module.name}: statement at '{' '.join(tokens[index:index + 6])}'"
                                " not understood")

    @staticmethod
    def generate_block_end(tokens, index):
        depth = 0
        for position in range(index, len(tokens)):
            if tokens[position] == "begin":
                depth += 1
            elif tokens[position] == "end":
                depth -= 1
                if depth == 0:
                    return position
        raise ReadError("no end for a generate block")

    def block_label(self, tokens, index):
        if tokens[index] != "begin":
            raise ReadError(f"generate construct without begin at '{' '.join(tokens[index:index + 6])}'")
        label = tokens[index + 2] if tokens[index + 1] == ":" else None
        return label, self.generate_block_end(tokens, index)

    def read_generate_for(self, module, scope, tokens, index):
        close = matching(tokens, index + 1, "(", ")")
        header = tokens[index + 2:close]
        parts = split_top(header, ";")
        if len(parts) != 3 or parts[0][0] != "genvar" or parts[0][2] != "=":
            raise ReadError(f"{module.file}: generate loop '{' '.join(header)}' not understood")
        variable = parts[0][1]
        if parts[1][0] != variable or parts[1][1] not in ("<", "<=") or parts[2] != [variable, "++"]:
            raise ReadError(f"{module.file}: generate loop '{' '.join(header)}' not understood")
        label, end = self.block_label(tokens, close + 1)
        if label is None:
            raise ReadError(f"{module.file}: generate loop over {variable} has no label")
        child = Scope("for", label, variable, parts[0][3:], bound=(parts[1][1], parts[1][2:]), parent=scope)
        scope.children.append(child)
        self.read_items(module, child, tokens, close + 1 + (3 if tokens[close + 2] == ":" else 1), end)
        return end + 1

    def read_generate_if(self, module, scope, tokens, index):
        close = matching(tokens, index + 1, "(", ")")
        label, end = self.block_label(tokens, close + 1)
        child = Scope("if", label, condition=tokens[index + 2:close], parent=scope)
        scope.children.append(child)
        self.read_items(module, child, tokens, close + 1 + (3 if tokens[close + 2] == ":" else 1), end)
        index = end + 1
        if index < len(tokens) and tokens[index] == "else":
            if tokens[index + 1] == "if":
                return self.read_generate_if(module, scope, tokens, index + 1)
            label, end = self.block_label(tokens, index + 1)
            child = Scope("else", label, parent=scope)
            scope.children.append(child)
            self.read_items(module, child, tokens, index + 1 + (3 if tokens[index + 2] == ":" else 1), end)
            index = end + 1
        return index

    def read_always(self, module, scope, tokens, index):
        if tokens[index + 1] != "@":
            raise ReadError(f"{module.file}: module {module.name}: always block without an event control")
        close = matching(tokens, index + 2, "(", ")")
        events = tokens[index + 3:close]
        end = block_end(tokens, close + 1)
        body = tokens[close + 1:end + 1]
        edges = []
        for position, token in enumerate(events):
            if token in ("posedge", "negedge"):
                end_of_signal = position + 1
                while end_of_signal < len(events) and events[end_of_signal] not in ("or", ","):
                    end_of_signal += 1
                edges.append((token, tuple(events[position + 1:end_of_signal])))
        if not edges:
            if tokens[index] == "always_ff":
                raise ReadError(f"{module.file}: always_ff without an edge in {module.name}")
            if any(token == "<=" for token in body):
                raise ReadError(f"{module.file}: module {module.name}: level-sensitive always with '<='")
            return end + 1
        rising = [signal for edge, signal in edges if edge == "posedge"]
        if len(rising) != 1:
            raise ReadError(f"{module.file}: module {module.name}: an always block on "
                            f"{' '.join(events)} has no single rising clock")
        names = assigned_names(body)
        if not names:
            raise ReadError(f"{module.file}: module {module.name}: a clocked block without a nonblocking assignment")
        for name in names:
            if (name, rising[0]) not in scope.registers:
                scope.registers.append((name, rising[0]))
        return end + 1

    def read_instance(self, module, scope, tokens, index):
        end = statement_end(tokens, index)
        kind = tokens[index]
        position = index + 1
        overrides = {}
        if tokens[position] == "#":
            close = matching(tokens, position + 1, "(", ")")
            for part in split_top(tokens[position + 2:close]):
                if part[0] == "." and len(part) > 3:
                    overrides[part[1]] = part[3:-1]
            position = close + 1
        name = tokens[position]
        if tokens[position + 1] == "[":
            raise ReadError(f"{module.file}: instance array {name} in {module.name}")
        close = matching(tokens, position + 1, "(", ")")
        connections = {}
        for part in split_top(tokens[position + 2:close]):
            if part[0] != "." or len(part) < 2:
                raise ReadError(f"{module.file}: instance {name} in {module.name} connects by order")
            if len(part) == 2:
                connections[part[1]] = [part[1]]
            else:
                connections[part[1]] = part[3:-1]
        scope.instances.append({"module": kind, "name": name, "connections": connections,
                                "overrides": overrides})
        return end + 1


def declared_name(part):
    """Name and count of unpacked dimensions of one declarator."""
    words = list(part)
    if "=" in words:
        words = words[:words.index("=")]
    unpacked = 0
    while words and words[-1] == "]":
        depth = 0
        for position in range(len(words) - 1, -1, -1):
            if words[position] == "]":
                depth += 1
            elif words[position] == "[":
                depth -= 1
                if depth == 0:
                    break
        words = words[:position]
        unpacked += 1
    if not words or not re.fullmatch(r"[A-Za-z_]\w*", words[-1]):
        raise ReadError(f"declaration '{' '.join(part)}' not understood")
    return words[-1], unpacked


def assigned_names(body):
    """Base names on the left of every nonblocking assignment of a procedural block."""
    names = []
    depth = 0
    for position, token in enumerate(body):
        if token in ("(", "[", "{", "'{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        if token != "<=" or depth != 0:
            continue
        # walk back to the start of the statement
        start = position
        inner = 0
        while start > 0:
            previous = body[start - 1]
            if previous in ("]", "}"):
                inner += 1
            elif previous in ("[", "{"):
                inner -= 1
            elif inner == 0 and (previous in (";", ")", ":", "begin", "end", "else", "default")):
                break
            start -= 1
        target = body[start:position]
        if not target:
            raise ReadError("a nonblocking assignment without a target")
        if target[0] == "{":
            pieces = split_top(target[1:-1])
        else:
            pieces = [target]
        for piece in pieces:
            if not re.fullmatch(r"[A-Za-z_]\w*", piece[0]):
                raise ReadError(f"assignment target '{' '.join(target)}' not understood")
            names.append(piece[0])
    return names


class Evaluator:
    def __init__(self, design, module, overrides, parent):
        self.design = design
        self.module = module
        self.overrides = overrides
        self.parent = parent
        self.cache = {}

    def value(self, tokens, genvars):
        text = []
        for token in tokens:
            if token in genvars:
                text.append(str(genvars[token]))
            elif re.fullmatch(r"[A-Za-z_]\w*", token):
                text.append(str(self.constant(token)))
            elif re.fullmatch(r"\d+", token):
                text.append(token)
            elif token in ("+", "-", "*", "(", ")", "%", "<<", ">>", "==", "!=", "<", ">", "<=", ">="):
                text.append(token)
            elif token == "/":
                text.append("//")
            elif token == "&&":
                text.append(" and ")
            elif token == "||":
                text.append(" or ")
            else:
                raise ReadError(f"constant expression '{' '.join(tokens)}' not understood")
        try:
            return int(eval("".join(text), {"__builtins__": {}}))
        except Exception:
            raise ReadError(f"constant expression '{' '.join(tokens)}' not understood")

    def constant(self, name):
        if name in self.cache:
            return self.cache[name]
        if name in self.overrides:
            value = self.parent.value(self.overrides[name], {})
        elif name in self.module.parameters:
            value = self.value(self.module.parameters[name], {})
        elif name in self.design.constants:
            value = Evaluator(self.design, Module("", ""), {}, None).value(self.design.constants[name], {})
        else:
            raise ReadError(f"unknown constant {name} in {self.module.name}")
        self.cache[name] = value
        return value


class Instance:
    def __init__(self, design, module_name, path, parent=None, connections=None, overrides=None):
        if module_name not in design.modules:
            raise ReadError(f"module {module_name} is not in the RTL")
        self.design = design
        self.module = design.modules[module_name]
        self.path = path
        self.parent = parent
        self.connections = connections or {}
        self.evaluator = Evaluator(design, self.module, overrides or {}, parent.evaluator if parent else None)
        self.drivers = {}
        self.assigns = {}
        self.children = []
        self.registers = {}
        self.expand(self.module.body, [], {})

    def net(self, tokens, scope, prefix, genvars):
        """A net of this instance by its declaring generate block, its name and constant selects, or None."""
        if not tokens or not re.fullmatch(r"[A-Za-z_]\w*", tokens[0]):
            return None
        name = tokens[0]
        owner = scope
        while owner is not None and name not in owner.declared:
            owner = owner.parent
        text = ".".join(prefix[:depth_of(owner)] + [name]) if owner is not None else name
        position = 1
        while position < len(tokens):
            if tokens[position] != "[":
                return None
            close = matching(tokens, position, "[", "]")
            inner = tokens[position + 1:close]
            if any(token in (":", "+:", "-:") for token in inner):
                return None
            try:
                text += f"[{self.evaluator.value(inner, genvars)}]"
            except ReadError:
                return None
            position = close + 1
        return text

    def expand(self, scope, prefix, genvars):
        for name, clock_tokens in scope.registers:
            owner = scope
            while owner is not None and name not in owner.declared:
                owner = owner.parent
            if owner is None:
                raise ReadError(f"{self.module.name}: register {name} is not declared")
            local = ".".join(prefix[:depth_of(owner)] + [name])
            clock = self.net(list(clock_tokens), scope, prefix, genvars)
            if clock is None:
                raise ReadError(f"{self.module.name}: the clock '{' '.join(clock_tokens)}' of {local} is not a net")
            entry = self.registers.setdefault(local, {"unpacked": owner.declared[name], "clocks": set()})
            entry["clocks"].add(clock)
        for target, source in scope.assigns:
            target_net = self.net(target, scope, prefix, genvars)
            source_net = self.net(source, scope, prefix, genvars)
            if target_net and source_net:
                self.assigns[target_net] = source_net
        for instance in scope.instances:
            entry = dict(instance)
            entry["scope_name"] = ".".join(prefix + [instance["name"]])
            entry["nets"] = {port: self.net(expression, scope, prefix, genvars)
                             for port, expression in instance["connections"].items()}
            self.children.append(entry)
            for port, net in entry["nets"].items():
                if net:
                    self.drivers.setdefault(net, []).append((entry, port))
        for child in scope.children:
            if child.kind == "for":
                first = self.evaluator.value(child.first, genvars)
                bound = self.evaluator.value(child.bound[1], genvars)
                last = bound if child.bound[0] == "<=" else bound - 1
                for value in range(first, last + 1):
                    inner = dict(genvars)
                    inner[child.variable] = value
                    self.expand(child, prefix + [f"{child.label}[{value}]"], inner)
            elif contains_state(child):
                raise ReadError(f"{self.module.name}: generate if block {child.label} holds registers or "
                                "instances, which the pairing does not read")

    def elaborate(self):
        for entry in self.children:
            if entry["module"] in self.design.modules:
                child = Instance(self.design, entry["module"], self.path + [entry["scope_name"]], self,
                                 entry["nets"], entry["overrides"])
                entry["instance"] = child
                child.elaborate()
        return self

    def clock_root(self, net, seen=None):
        """Top-level clock port behind a clock net of this instance."""
        seen = seen or set()
        key = (".".join(self.path), net)
        if key in seen:
            raise ReadError(f"clock {net} of {key[0]} loops")
        seen.add(key)
        if self.module.ports.get(net) == "input":
            if self.parent is None:
                return net
            source = self.connections.get(net)
            if not source:
                raise ReadError(f"clock port {net} of {'.'.join(self.path)} is not connected to one net")
            return self.parent.clock_root(source, seen)
        if net in self.assigns:
            return self.clock_root(self.assigns[net], seen)
        for entry, port in self.drivers.get(net, []):
            if "instance" in entry:
                child = entry["instance"]
                if child.module.ports.get(port) == "output":
                    return child.clock_root(port, seen)
            elif entry["module"] in CLOCK_CELLS and port in CLOCK_CELLS[entry["module"]]:
                source = entry["nets"].get(CLOCK_CELLS[entry["module"]][port])
                if not source:
                    raise ReadError(f"clock cell {entry['name']} in {'.'.join(self.path)} has no single clock")
                return self.clock_root(source, seen)
        raise ReadError(f"clock {net} of {'.'.join(self.path) or 'the top'} is not traced to a clock port")

    def walk(self):
        yield self
        for entry in self.children:
            if "instance" in entry:
                yield from entry["instance"].walk()


def depth_of(scope):
    depth = 0
    while scope.parent is not None:
        depth += 1
        scope = scope.parent
    return depth


def contains_state(scope):
    if scope.registers or scope.instances:
        return True
    return any(contains_state(child) for child in scope.children)


def rtl_files(folder):
    names = sorted(name for name in os.listdir(folder) if name.endswith((".sv", ".v")))
    if not names:
        raise ReadError(f"no RTL in {folder}")
    return [os.path.join(folder, name) for name in names]


def registers_of(folder, top):
    """Every register below top: hierarchical name, unpacked dimensions and the clock port behind it."""
    design = Design(folder, rtl_files(folder))
    root = Instance(design, top, []).elaborate()
    table = {}
    for instance in root.walk():
        for local, register in instance.registers.items():
            name = ".".join(instance.path + [local])
            roots = {instance.clock_root(clock) for clock in register["clocks"]}
            if len(roots) != 1:
                raise ReadError(f"register {name} is assigned on {' and '.join(sorted(roots))}")
            table[name] = {"unpacked": register["unpacked"], "clock": roots.pop()}
    ports = [(name, root.module.ports[name], " ".join(root.module.port_types[name]) or "logic")
             for name in root.module.port_order]
    return design, table, ports, memory_ports(root)


def memory_ports(root):
    """Every port of every SRAM macro: a kit cell with a clock and a memory enable per port letter."""
    found = {}
    for instance in root.walk():
        for entry in instance.children:
            if "instance" in entry:
                continue
            nets = entry["nets"]
            for letter in "ABCD":
                if f"{letter}_CLK" in nets and f"{letter}_MEN" in nets:
                    if not nets[f"{letter}_CLK"]:
                        raise ReadError(f"macro {entry['name']} port {letter} has no single clock")
                    path = ".".join(instance.path + [entry["scope_name"]])
                    found[f"{path}.{letter}"] = {"macro": path, "letter": letter,
                                                 "clock": instance.clock_root(nets[f"{letter}_CLK"])}
    return found


def read_allow(path):
    """Registers of one side only; with 'held' first, patterns of registers compared only where the new
    RTL's register takes a new value; with 'judged' first, patterns of registers not compared themselves
    but through the registers and SRAM writes that they feed. Each has its reason."""
    allowed = {}
    held = {}
    if not path:
        return allowed, held
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if parts[0] in ("held", "judged"):
                kind = parts[0]
                parts = parts[1].split(None, 1) if len(parts) > 1 else []
                if len(parts) < 2:
                    raise ReadError(f"{path}:{number}: a {kind} pattern without a reason")
                held[parts[0]] = (kind, parts[1])
                continue
            if len(parts) < 2:
                raise ReadError(f"{path}:{number}: a register without a reason")
            allowed[parts[0]] = parts[1]
    return allowed, held


def rename_modules(folder, prefix):
    """Gives every module and package of the copy in folder the prefix, in place."""
    files = rtl_files(folder)
    design = Design(folder, files)
    names = sorted(design.modules) + sorted(design.packages)
    modules = "|".join(re.escape(name) for name in design.modules)
    packages = "|".join(re.escape(name) for name in design.packages)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(rf"\b(module|endmodule\s*:|package|endpackage\s*:)(\s+)({modules}|{packages})\b",
                      rf"\1\2{prefix}\3", text)
        if packages:
            text = re.sub(rf"\b({packages})::", rf"{prefix}\1::", text)
        if modules:
            text = re.sub(rf"(?m)^(\s*)({modules})(\s+(?:#\s*\(|[A-Za-z_]\w*\s*\())", rf"\1{prefix}\2\3", text)
        with open(path, "w") as handle:
            handle.write(text)

    # Every instance of the copy must name a renamed module or a kit cell, or the
    # copy would silently use the other design's module of the same name.
    renamed = Design(folder, files)
    for module in renamed.modules.values():
        if not module.name.startswith(prefix):
            raise ReadError(f"module {module.name} of {module.file} was not renamed")
        for instance in all_instances(module.body):
            if instance["module"] in names:
                raise ReadError(f"{module.file}: instance {instance['name']} still names {instance['module']}")
    return names


def all_instances(scope):
    yield from scope.instances
    for child in scope.children:
        yield from all_instances(child)


def pair(new_folder, release_folder, allow, prefix, top="correlator"):
    """Registers of both sides paired by name, with what stands in the way of a full pairing."""
    _, new_table, ports, memories = registers_of(new_folder, top)
    _, release_table, release_ports, release_memories = registers_of(release_folder, prefix + top)
    allowed, held_patterns = read_allow(allow)
    problems = []
    notes = []
    if ports != release_ports:
        problems.append(f"ports of {top} differ from release 1.2's")
    for port in sorted(set(memories) ^ set(release_memories)):
        side = "the new RTL" if port in memories else "release 1.2"
        problems.append(f"SRAM port only in {side}: {port}")
    for register in sorted(set(new_table) | set(release_table)):
        if register in new_table and register in release_table:
            if new_table[register]["clock"] != release_table[register]["clock"]:
                problems.append(f"clock differs: {register} on {new_table[register]['clock']}, "
                                f"release 1.2 on {release_table[register]['clock']}")
            if new_table[register]["unpacked"] != release_table[register]["unpacked"]:
                problems.append(f"unpacked dimensions differ: {register}")
            continue
        side = "the new RTL" if register in new_table else "release 1.2"
        if register in allowed:
            notes.append(f"allowed: {register} only in {side} ({allowed[register]})")
        else:
            problems.append(f"only in {side}: {register}")
    for register in allowed:
        if register in new_table and register in release_table:
            problems.append(f"allow entry {register} names a register of both sides")

    paired = sorted(name for name in new_table if name in release_table)
    held = set()
    judged = set()
    for pattern, (kind, _) in held_patterns.items():
        matched = [name for name in paired if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            problems.append(f"{kind} pattern {pattern} names no register of both sides")
        (held if kind == "held" else judged).update(matched)
    held -= judged
    if held:
        notes.append(f"{len(held)} registers compared only where they take a new value (held patterns)")
    if judged:
        notes.append(f"{len(judged)} registers judged by the registers and SRAM writes that they feed "
                     f"(judged patterns)")
    paired_compared = [name for name in paired if name not in judged]
    clocks = sorted({new_table[name]["clock"] for name in paired})
    counts = ", ".join(f"{sum(1 for name in paired if new_table[name]['clock'] == clock)} on {clock}"
                       for clock in clocks)
    notes.append(f"{len(new_table)} registers in the new RTL, {len(release_table)} in release 1.2, "
                 f"{len(paired)} paired ({counts})")
    return {"new": new_table, "release": release_table, "ports": ports, "paired": paired, "clocks": clocks,
            "held": held, "compared": paired_compared,
            "memories": {port: memories[port] for port in sorted(memories) if port in release_memories},
            "problems": problems, "notes": notes}


def register_table(pairing):
    lines = []
    for register in sorted(set(pairing["new"]) | set(pairing["release"])):
        entry = pairing["new"].get(register) or pairing["release"][register]
        side = "both" if register in pairing["paired"] else \
            ("new" if register in pairing["new"] else "release_1_2")
        lines.append(f"{register} {entry['clock']} {entry['unpacked']} {side}\n")
    return "".join(lines)


def compare_module(pairing, release_top, new_root, release_instance, name):
    """Text of the comparison module."""
    new_table = pairing["new"]
    ports = pairing["ports"]
    clocks = sorted({entry["clock"] for entry in new_table.values()})
    lines = [f"// Generated by scripts/lockstep_registers.py: every register and output of the design under",
             f"// the bench against release 1.2's, at the falling edge of its clock",
             f"module {name};", ""]

    lines.append("  // release 1.2 beside the bench's design")
    for port, direction, kind in ports:
        if direction == "output":
            lines.append(f"  {kind} {port};")
    lines.append("")
    connections = []
    for port, direction, _ in ports:
        source = f"{new_root}.{port}" if direction == "input" else port
        connections.append(f"    .{port} ({source})")
    lines.append(f"  {release_top} {release_instance} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    lines += ["  // cycle counts and the report",
              "  bit keep_going;",
              "  int unsigned mismatches = 0;",
              "  int unsigned registers_failed = 0;",
              "  bit reported [string];",
              "",
              "  initial keep_going = $test$plusargs(\"lockstep_keep_going\");",
              ""]
    for clock in clocks:
        lines += [f"  longint unsigned {clock}_cycle = 0;",
                  f"  longint unsigned {clock}_compared = 0;",
                  "",
                  f"  always @(posedge {new_root}.{clock}) {clock}_cycle++;",
                  ""]
    lines += ["  // The first mismatch ends the run, unless +lockstep_keep_going asks for the first of each register.",
              "  function automatic void mismatch(input string register, input string clock, input longint unsigned cycle,",
              "                                   input string value, input string release_value);",
              "    mismatches++;",
              "    if (reported.exists(register)) return;",
              "    reported[register] = 1'b1;",
              "    registers_failed++;",
              "    $display(\"LOCKSTEP MISMATCH %s at %s cycle %0d (%0.3f ns): new %s, release 1.2 %s\",",
              "             register, clock, cycle, $realtime, value, release_value);",
              "    if (!keep_going) $fatal(1, \"lockstep: first mismatch, run stopped\");",
              "  endfunction",
              ""]

    lines += ["  // Held registers: the last value seen of each, and the one seen now",
              "  string held_last [string];",
              "  string held_now;",
              ""]

    compared = {clock: [] for clock in clocks}
    for register in pairing["compared"]:
        compared[new_table[register]["clock"]].append(register)

    for clock in clocks:
        lines.append(f"  // {clock} registers")
        lines.append(f"  always @(negedge {new_root}.{clock}) begin")
        lines.append(f"    {clock}_compared++;")
        for register in compared[clock]:
            lines += compare_lines(register, new_table[register]["unpacked"], new_root, release_instance, clock,
                                   register in pairing["held"])
        lines.append("  end")
        lines.append("")

    lines.append("  // outputs, at both falling edges")
    for clock in clocks:
        lines.append(f"  always @(negedge {new_root}.{clock}) begin")
        for port, direction, _ in ports:
            if direction == "output":
                lines.append(f"    if ({new_root}.{port} !== {port})")
                lines.append(f"      mismatch(\"output {port}\", \"{clock}\", {clock}_cycle, "
                             f"$sformatf(\"%h\", {new_root}.{port}), $sformatf(\"%h\", {port}));")
        lines.append("  end")
        lines.append("")

    memories = pairing["memories"]
    lines += memory_lines(memories, new_root, release_instance)

    edges = ", ".join(f"%0d {clock}" for clock in clocks)
    counts = ", ".join(f"{clock}_compared" for clock in clocks)
    total = sum(len(compared[clock]) for clock in clocks)
    lines += ["  final begin"]
    for index, (port, entry) in enumerate(memories.items()):
        clock = entry["clock"]
        lines += [f"    if (new_access{index}.size() != release_access{index}.size())",
                  f"      mismatch(\"sram {port}\", \"{clock}\", {clock}_cycle, "
                  f"$sformatf(\"%0d_unpaired\", new_access{index}.size()), "
                  f"$sformatf(\"%0d_unpaired\", release_access{index}.size()));"]
    lines += [f"    $display(\"lockstep: {total} registers, the outputs and {len(memories)} SRAM ports compared at "
              f"{edges} falling edges, %0d accesses paired, %0d mismatches in %0d registers or ports\", {counts}, "
              "accesses, mismatches, registers_failed);",
              "    if (mismatches != 0) $error(\"lockstep: the designs differ\");",
              "  end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


def memory_lines(memories, new_root, release_instance):
    """Every access of each SRAM port on both sides, paired in order: its edge, its kind, address and data."""
    lines = ["  // SRAM accesses, each side's in order",
             "  typedef struct packed {",
             "    longint unsigned at;",
             "    logic write;",
             "    logic [15:0] address;",
             "    logic [127:0] data;",
             "  } access_t;",
             "",
             "  longint unsigned accesses = 0;",
             "",
             "  function automatic string access_text(input access_t access);",
             "    return $sformatf(\"%s%0h:%0h@%0d\", access.write ? \"w\" : \"r\", access.address, access.data, access.at);",
             "  endfunction",
             ""]
    for index, (port, entry) in enumerate(memories.items()):
        letter = entry["letter"]
        clock = entry["clock"]
        sides = [("new", f"{new_root}.{entry['macro']}"), ("release", f"{release_instance}.{entry['macro']}")]
        lines.append(f"  access_t new_access{index} [$];")
        lines.append(f"  access_t release_access{index} [$];")
        lines.append("")
        for side, macro in sides:
            lines += [f"  always @(posedge {macro}.{letter}_CLK)",
                      f"    if ({macro}.{letter}_MEN === 1'b1)",
                      f"      {side}_access{index}.push_back({{{clock}_cycle, {macro}.{letter}_WEN === 1'b1, "
                      f"16'({macro}.{letter}_ADDR), {macro}.{letter}_WEN === 1'b1 ? 128'({macro}.{letter}_DIN) : 128'(0)}});",
                      ""]
        lines += [f"  always @(negedge {new_root}.{clock})",
                  f"    while (new_access{index}.size() != 0 && release_access{index}.size() != 0) begin",
                  f"      accesses++;",
                  f"      if (new_access{index}[0] !== release_access{index}[0])",
                  f"        mismatch(\"sram {port}\", \"{clock}\", {clock}_cycle, access_text(new_access{index}[0]), "
                  f"access_text(release_access{index}[0]));",
                  f"      void'(new_access{index}.pop_front());",
                  f"      void'(release_access{index}.pop_front());",
                  "    end",
                  ""]
    return lines


def compare_lines(register, unpacked, new_root, release_instance, clock, held=False):
    new = f"{new_root}.{register}"
    old = f"{release_instance}.{register}"
    indent = "    "
    lines = []
    indices = ""
    labels = []
    if unpacked:
        lines.append(f"{indent}if ($size({new}) != $size({old}))")
        lines.append(f"{indent}  mismatch(\"{register}\", \"{clock}\", {clock}_cycle, "
                     f"$sformatf(\"%0d entries\", $size({new})), $sformatf(\"%0d entries\", $size({old})));")
    for level in range(unpacked):
        variable = f"i{level}"
        lines.append(f"{indent}for (int {variable} = 0; {variable} < $size({new}{indices}); {variable}++)")
        indent += "  "
        indices += f"[{variable}]"
        labels.append(variable)
    label = f"\"{register}\""
    if labels:
        label = f"$sformatf(\"{register}" + "[%0d]" * len(labels) + "\", " + ", ".join(labels) + ")"
    if held:
        # A held register is compared when the new RTL's register first shows a value or takes a new
        # one. Where its gate stays closed it keeps a value that nothing reads, while release 1.2's
        # took whatever came.
        lines.append(f"{indent}begin")
        lines.append(f"{indent}  held_now = $sformatf(\"%h\", {new}{indices});")
        lines.append(f"{indent}  if (!held_last.exists({label}) || held_last[{label}] != held_now) begin")
        lines.append(f"{indent}    if ({new}{indices} !== {old}{indices})")
        lines.append(f"{indent}      mismatch({label}, \"{clock}\", {clock}_cycle, "
                     f"held_now, $sformatf(\"%h\", {old}{indices}));")
        lines.append(f"{indent}    held_last[{label}] = held_now;")
        lines.append(f"{indent}  end")
        lines.append(f"{indent}end")
        return lines
    lines.append(f"{indent}if ({new}{indices} !== {old}{indices})")
    lines.append(f"{indent}  mismatch({label}, \"{clock}\", {clock}_cycle, "
                 f"$sformatf(\"%h\", {new}{indices}), $sformatf(\"%h\", {old}{indices}));")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="folder of the design's RTL")
    parser.add_argument("--release", required=True, help="folder of release 1.2's RTL, renamed")
    parser.add_argument("--prefix", default="r12_")
    parser.add_argument("--allow", help="registers of one side only, each with its reason")
    parser.add_argument("--out", required=True, help="comparison module to write")
    parser.add_argument("--list", help="table of the registers to write")
    arguments = parser.parse_args()

    try:
        pairing = pair(arguments.new, arguments.release, arguments.allow, arguments.prefix)
    except (ReadError, OSError) as error:
        print(f"FAIL lockstep registers: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(compare_module(pairing, arguments.prefix + "correlator", "correlator_tb.dut", "release_1_2",
                                    "lockstep_compare"))
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(register_table(pairing))
    for line in pairing["notes"] + pairing["problems"]:
        print(f"lockstep registers: {line}")
    if pairing["problems"]:
        print(f"FAIL lockstep registers: {len(pairing['problems'])} problems")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
