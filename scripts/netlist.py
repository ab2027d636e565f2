import re

TOKEN = re.compile(r"\s*(\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+(?::\d+)?\]|[(){},.;=])")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []

    def loads(self):
        table = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                table.setdefault(net, []).append((instance, pin))
        return table


def tokenize(text):
    text = COMMENT.sub(" ", text)
    result = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                raise ValueError("unparsed netlist text near %r" % rest[:60])
            break
        result.append(match.group(1))
        position = match.end()
    return result


class Reader:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def next(self):
        word = self.words[self.index]
        self.index += 1
        return word

    def peek(self):
        return self.words[self.index]

    def expect(self, word):
        found = self.next()
        if found != word:
            raise ValueError("expected %r, found %r" % (word, found))

    def net(self):
        # a net or bit, a constant or a concatenation, as a list of bits, most significant first
        word = self.next()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.net())
                word = self.next()
                if word == "}":
                    return bits
                if word != ",":
                    raise ValueError("bad concatenation near %r" % word)
        if word == ")":
            self.index -= 1
            return []
        if "'" in word:
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = bin(int(value[1:].replace("_", ""), base))[2:].zfill(int(width))
            return ["1'b" + digit for digit in digits]
        if self.peek().startswith("["):
            select = self.next()
            if ":" in select:
                msb, lsb = [int(part) for part in select[1:-1].split(":")]
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (word, bit) for bit in range(msb, lsb + step, step)]
            return [word + select]
        return [word]


def bits_of(name, width):
    if width is None:
        return [name]
    return ["%s[%d]" % (name, bit) for bit in range(width[0], width[1] - 1, -1)]


def read(path):
    modules = {}
    reader = Reader(tokenize(open(path).read()))
    while reader.index < len(reader.words):
        reader.expect("module")
        module = Module(reader.next())
        modules[module.name] = module
        while reader.next() != ";":
            pass
        widths = {}
        while True:
            word = reader.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if reader.peek().startswith("["):
                    width = tuple(int(part) for part in reader.next()[1:-1].split(":"))
                while True:
                    name = reader.next()
                    widths[name] = width
                    if word != "wire":
                        module.ports[name] = (word, width)
                    if reader.next() == ";":
                        break
                continue
            if word == "assign":
                left = reader.net()
                reader.expect("=")
                right = reader.net()
                reader.expect(";")
                module.assigns.extend(zip(left, right))
                continue
            instance = Instance(word, reader.next())
            reader.expect("(")
            while reader.peek() != ")":
                reader.expect(".")
                pin = reader.next()
                reader.expect("(")
                bits = reader.net()
                reader.expect(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                if reader.peek() == ",":
                    reader.next()
            reader.expect(")")
            reader.expect(";")
            module.instances.append(instance)
        module.widths = widths
    return modules
