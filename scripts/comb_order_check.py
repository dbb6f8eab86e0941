#!/usr/bin/env python3
"""Reads in combinational blocks that can come before the block's own write.

Such a read takes the previous run's value in simulation and the current value
in synthesis, because a block is not sensitive to what it writes itself.

usage: comb_order_check.py [--design design.json] [file ...]
"""

import json
import re
import sys
from pathlib import Path


class Problem(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line
        self.message = message


# tokens

class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


TOKEN_PATTERN = re.compile(r"""
   (?P<space>\s+)
  |(?P<comment>//[^\n]*|/\*.*?\*/)
  |(?P<attribute>\(\*(?!\s*\)).*?\*\))
  |(?P<string>"(?:\\.|[^"\\\n])*")
  |(?P<number>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+
             |'[01xXzZ](?![\w$])
             |\d[\d_]*(?:\.\d+)?(?:[eE][+-]?\d+)?)
  |(?P<system>\$[A-Za-z_][\w$]*)
  |(?P<name>[A-Za-z_][\w$]*)
  |(?P<escaped>\\\S+)
  |(?P<directive>`[A-Za-z_]\w*)
  |(?P<op><<<=|>>>=|===|!==|==\?|!=\?|<<<|>>>|<->|<<=|>>=|->|\*\*|==|!=|<=|>=|&&|\|\|
         |<<|>>|\+:|-:|\+\+|--|\+=|-=|\*=|/=|%=|&=|\|=|\^=|::|~&|~\||~\^|\^~|'\{
         |[()\[\]{};:,.?=+\-*/%&|^~!<>'\#@])
""", re.X | re.S)

HARMLESS_DIRECTIVES = {"`timescale", "`default_nettype", "`resetall", "`celldefine", "`endcelldefine"}


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN_PATTERN.match(text, position)
        if not match:
            raise Problem(line, f"cannot read the character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "directive":
            if value not in HARMLESS_DIRECTIVES:
                raise Problem(line, f"preprocessor directive {value} is not supported")
            end = text.find("\n", position)
            end = len(text) if end < 0 else end
            value = text[position:end]
            kind = "space"
        if kind == "escaped":
            raise Problem(line, f"escaped identifier {value} is not supported")
        if kind not in ("space", "comment", "attribute"):
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(Token("eof", "", line))
    return tokens


def number_value(text):
    """Value and width of a literal; the value is None for x, z and '1."""
    text = text.replace("_", "")
    if "'" not in text:
        if "." in text or "e" in text.lower():
            return None, None
        return int(text), None
    size, rest = text.split("'", 1)
    size = int(size) if size.strip() else None
    rest = rest.strip()
    if rest in ("0", "1", "x", "X", "z", "Z"):
        return (0 if rest == "0" else None), size
    if rest[0] in "sS":
        rest = rest[1:]
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].strip()
    if re.search(r"[xXzZ?]", digits):
        return None, size
    value = int(digits, base)
    if size is not None:
        value &= (1 << size) - 1
    return value, size


# parser

ATOM_BITS = {"int": 32, "integer": 32, "byte": 8, "shortint": 16, "longint": 64, "time": 64}
VECTOR_TYPES = {"logic", "bit", "reg"}
TYPE_WORDS = VECTOR_TYPES | set(ATOM_BITS) | {"signed", "unsigned"}
DECLARATION_WORDS = TYPE_WORDS | {"var", "wire", "automatic", "static", "const"}
UNSUPPORTED_STATEMENTS = {
    "foreach", "while", "do", "repeat", "forever", "fork", "wait", "disable", "break",
    "continue", "assert", "assume", "cover", "force", "release", "assign", "deassign",
    "#", "@", "->", "randcase", "expect",
}
BINARY_PRECEDENCE = {
    "||": 1, "&&": 2, "|": 3, "^": 4, "~^": 4, "^~": 4, "&": 5,
    "==": 6, "!=": 6, "===": 6, "!==": 6, "==?": 6, "!=?": 6,
    "<": 7, "<=": 7, ">": 7, ">=": 7,
    "<<": 8, ">>": 8, "<<<": 8, ">>>": 8,
    "+": 9, "-": 9, "*": 10, "/": 10, "%": 10, "**": 11,
}
UNARY_OPERATORS = {"!", "~", "-", "+", "&", "|", "^", "~&", "~|", "~^", "^~"}
COMPOUND_OPERATORS = {"+=", "-=", "*=", "/=", "%=", "&=", "|=", "^=", "<<=", ">>=", "<<<=", ">>>="}


class Node:
    def __init__(self, kind, line, **fields):
        self.kind = kind
        self.line = line
        self.__dict__.update(fields)


class Parser:
    def __init__(self, tokens, typedefs):
        self.tokens = tokens
        self.position = 0
        self.typedefs = typedefs

    def peek(self, offset=0):
        index = min(self.position + offset, len(self.tokens) - 1)
        return self.tokens[index]

    def next(self):
        token = self.peek()
        if token.kind == "eof":
            raise Problem(token.line, "unexpected end of file")
        self.position += 1
        return token

    def accept(self, text):
        if self.peek().text == text and self.peek().kind != "string":
            return self.next()
        return None

    def expect(self, text):
        token = self.peek()
        if token.text != text:
            raise Problem(token.line, f"expected '{text}' but found '{token.text or 'end of file'}'")
        return self.next()

    def name(self):
        token = self.peek()
        if token.kind != "name":
            raise Problem(token.line, f"expected a name but found '{token.text or 'end of file'}'")
        return self.next().text

    def source(self, start, end):
        return "".join(token.text for token in self.tokens[start:end])

    def skip_balanced(self):
        opener = self.next()
        closer = {"(": ")", "[": "]", "{": "}", "'{": "}"}[opener.text]
        depth = 1
        while depth:
            token = self.next()
            if token.text in ("(", "[", "{", "'{"):
                depth += 1
            elif token.text in (")", "]", "}"):
                depth -= 1
        return closer

    def skip_to(self, *texts):
        while self.peek().text not in texts:
            if self.peek().text in ("(", "[", "{", "'{"):
                self.skip_balanced()
            else:
                self.next()

    # expressions

    def expression(self, minimum=0):
        left = self.unary()
        while True:
            token = self.peek()
            if token.kind == "name" and token.text in ("inside", "dist", "with"):
                raise Problem(token.line, f"the {token.text} operator is not supported")
            if token.text in ("->", "<->"):
                raise Problem(token.line, f"operator {token.text} is not supported")
            if token.text == "?":
                if minimum > 0:
                    return left
                self.next()
                true_value = self.expression()
                self.expect(":")
                false_value = self.expression()
                left = Node("ternary", token.line, condition=left, true=true_value, false=false_value)
                continue
            precedence = BINARY_PRECEDENCE.get(token.text) if token.kind == "op" else None
            if precedence is None or precedence < minimum:
                return left
            self.next()
            right = self.expression(precedence if token.text == "**" else precedence + 1)
            left = Node("binary", token.line, operator=token.text, left=left, right=right)

    def unary(self):
        token = self.peek()
        if token.kind == "op" and token.text in UNARY_OPERATORS:
            self.next()
            return Node("unary", token.line, operator=token.text, operand=self.unary())
        if token.text in ("++", "--"):
            raise Problem(token.line, f"{token.text} inside an expression is not supported")
        return self.primary()

    def primary(self):
        token = self.peek()
        start = self.position
        if token.kind == "number":
            self.next()
            value, width = number_value(token.text)
            node = Node("number", token.line, value=value, width=width, text=token.text)
            if self.peek().text == "'" and self.peek(1).text == "(":
                self.next()
                return self.cast_rest(node, token.line)
            return node
        if token.kind == "string":
            self.next()
            return Node("number", token.line, value=None, width=None, text=token.text)
        if token.text == "(":
            self.next()
            inner = self.expression()
            self.expect(")")
            return inner
        if token.text == "{":
            return self.concatenation()
        if token.text == "'{":
            return self.pattern()
        if token.kind == "system":
            self.next()
            arguments = self.arguments() if self.peek().text == "(" else []
            return Node("call", token.line, function=token.text, arguments=arguments, text=token.text)
        if token.kind == "name":
            if self.peek(1).text == "'" and self.peek(2).text == "(":
                self.next()
                self.next()
                return self.cast_rest(Node("type", token.line, name=token.text), token.line)
            if token.text in TYPE_WORDS:
                raise Problem(token.line, f"unexpected '{token.text}' in an expression")
            if self.peek(1).text == "::":
                raise Problem(token.line, f"package reference {token.text}:: is not supported")
            self.next()
            if self.peek().text == "(":
                return Node("call", token.line, function=token.text, arguments=self.arguments(),
                            text=token.text)
            selects = self.selects()
            return Node("reference", token.line, name=token.text, selects=selects,
                        text=self.source(start, self.position))
        raise Problem(token.line, f"unexpected '{token.text or 'end of file'}' in an expression")

    def cast_rest(self, target, line):
        self.expect("(")
        inner = self.expression()
        self.expect(")")
        return Node("cast", line, target=target, operand=inner)

    def arguments(self):
        self.expect("(")
        arguments = []
        if self.accept(")"):
            return arguments
        while True:
            if self.peek().text == ".":
                raise Problem(self.peek().line, "named arguments in a call are not supported")
            arguments.append(self.expression())
            if self.accept(")"):
                return arguments
            self.expect(",")

    def selects(self):
        selects = []
        while True:
            if self.accept("["):
                first = self.expression()
                if self.accept(":"):
                    selects.append(("range", first, self.expression()))
                elif self.accept("+:"):
                    selects.append(("up", first, self.expression()))
                elif self.accept("-:"):
                    selects.append(("down", first, self.expression()))
                else:
                    selects.append(("index", first))
                self.expect("]")
            elif self.peek().text == "." and self.peek(1).kind == "name":
                self.next()
                selects.append(("field", self.name()))
            else:
                return selects

    def concatenation(self):
        line = self.expect("{").line
        if self.peek().text in ("<<", ">>"):
            raise Problem(line, "streaming concatenation is not supported")
        first = self.expression()
        if self.peek().text == "{":
            inner = self.concatenation()
            self.expect("}")
            return Node("replicate", line, count=first, items=inner.items)
        items = [first]
        while self.accept(","):
            items.append(self.expression())
        self.expect("}")
        return Node("concatenation", line, items=items)

    def pattern(self):
        line = self.expect("'{").line
        items = []
        while True:
            if self.peek().text == "default" or (self.peek(1).text == ":" and self.peek().kind == "name"):
                self.next()
                self.expect(":")
            value = self.expression()
            if self.accept(":"):
                value = self.expression()
            items.append(value)
            if self.accept("}"):
                return Node("pattern", line, items=items)
            self.expect(",")

    # types and declarations

    def starts_declaration(self):
        token = self.peek()
        if token.kind != "name":
            return False
        if token.text in DECLARATION_WORDS:
            return True
        return token.text in self.typedefs and self.peek(1).kind == "name" or (
            token.text in self.typedefs and self.peek(1).text == "[")

    def type_spec(self):
        line = self.peek().line
        base = None
        automatic = False
        while self.peek().text in ("var", "wire", "automatic", "static", "const", "signed", "unsigned"):
            automatic = automatic or self.peek().text == "automatic"
            self.next()
        token = self.peek()
        if token.text in TYPE_WORDS:
            base = self.next().text
        elif token.text in self.typedefs:
            base = self.next().text
        elif token.text in ("struct", "union", "enum", "real", "shortreal", "string", "chandle", "event"):
            raise Problem(token.line, f"'{token.text}' in a declaration is not supported")
        while self.peek().text in ("signed", "unsigned"):
            self.next()
        if base is None:
            base = "logic"
        return Node("type", line, base=base, packed=self.dimensions(), automatic=automatic)

    def dimensions(self):
        dimensions = []
        while self.peek().text == "[":
            self.next()
            first = self.expression()
            if self.accept(":"):
                dimensions.append((first, self.expression()))
            else:
                dimensions.append((first, None))
            self.expect("]")
        return dimensions

    def declarators(self, spec, with_values=True):
        declarations = []
        while True:
            token = self.peek()
            name = self.name()
            unpacked = self.dimensions()
            value = None
            if self.accept("="):
                if with_values:
                    value = self.expression()
                else:
                    self.skip_to(",", ";")
            declarations.append(Node("declaration", token.line, name=name, spec=spec,
                                     unpacked=unpacked, value=value))
            if not self.accept(","):
                return declarations

    # statements

    def statement(self, in_function=False):
        token = self.peek()
        text = token.text
        if token.kind == "name" and self.peek(1).text == ":" and text not in ("default",):
            self.next()
            self.next()
            token = self.peek()
            text = token.text
        if text == "begin":
            return self.block(in_function)
        if text in ("unique", "unique0", "priority"):
            self.next()
            if self.peek().text not in ("if", "case", "casez", "casex"):
                raise Problem(token.line, f"unexpected '{self.peek().text}' after {text}")
            return self.statement(in_function)
        if text == "if":
            self.next()
            self.expect("(")
            condition = self.expression()
            self.expect(")")
            then = self.statement(in_function)
            otherwise = self.statement(in_function) if self.accept("else") else None
            return Node("if", token.line, condition=condition, then=then, otherwise=otherwise)
        if text in ("case", "casez", "casex"):
            return self.case(in_function)
        if text == "for":
            return self.loop(in_function)
        if text == "return" and in_function:
            self.next()
            value = None if self.peek().text == ";" else self.expression()
            self.expect(";")
            return Node("return", token.line, value=value)
        if text in UNSUPPORTED_STATEMENTS or text == "return":
            raise Problem(token.line, f"'{text}' statement is not supported")
        if text == ";":
            self.next()
            return Node("null", token.line)
        if text == "void" and self.peek(1).text == "'":
            self.next()
            self.next()
            self.expect("(")
            call = self.expression()
            self.expect(")")
            self.expect(";")
            return Node("call", token.line, call=call)
        if self.starts_declaration():
            spec = self.type_spec()
            declarations = self.declarators(spec)
            self.expect(";")
            return Node("declarations", token.line, items=declarations)
        if text in ("++", "--"):
            self.next()
            target = self.primary()
            self.expect(";")
            return Node("step", token.line, target=target, operator=text)
        target = self.primary()
        operator = self.peek()
        if target.kind == "call" and operator.text == ";":
            self.next()
            return Node("call", token.line, call=target)
        if target.kind not in ("reference", "concatenation"):
            raise Problem(token.line, f"unexpected statement starting with '{text}'")
        if operator.text == "<=":
            raise Problem(operator.line, "nonblocking assignment in a combinational block")
        if operator.text in ("++", "--"):
            self.next()
            self.expect(";")
            return Node("step", token.line, target=target, operator=operator.text)
        if operator.text == "=" or operator.text in COMPOUND_OPERATORS:
            self.next()
            if self.peek().text in ("#", "@"):
                raise Problem(self.peek().line, "intra-assignment timing control is not supported")
            value = self.expression()
            self.expect(";")
            return Node("assign", token.line, target=target, operator=operator.text, value=value)
        raise Problem(operator.line, f"unexpected '{operator.text}' after '{text}'")

    def block(self, in_function):
        line = self.expect("begin").line
        if self.accept(":"):
            self.name()
        items = []
        while self.peek().text != "end":
            items.append(self.statement(in_function))
        self.expect("end")
        if self.accept(":"):
            self.name()
        return Node("block", line, items=items)

    def case(self, in_function):
        token = self.next()
        self.expect("(")
        selector = self.expression()
        self.expect(")")
        if self.peek().text in ("inside", "matches"):
            raise Problem(self.peek().line, f"case {self.peek().text} is not supported")
        items = []
        while not self.accept("endcase"):
            if self.accept("default"):
                self.accept(":")
                items.append((None, self.statement(in_function)))
                continue
            labels = [self.expression()]
            while self.accept(","):
                labels.append(self.expression())
            self.expect(":")
            items.append((labels, self.statement(in_function)))
        return Node("case", token.line, selector=selector, items=items)

    def loop(self, in_function):
        line = self.expect("for").line
        self.expect("(")
        starts = []
        while self.peek().text != ";":
            if self.starts_declaration():
                spec = self.type_spec()
                name_token = self.peek()
                name = self.name()
                self.expect("=")
                starts.append(Node("declaration", name_token.line, name=name, spec=spec,
                                   unpacked=[], value=self.expression()))
            else:
                target = self.primary()
                self.expect("=")
                starts.append(Node("assign", line, target=target, operator="=", value=self.expression()))
            if not self.accept(","):
                break
        self.expect(";")
        if self.peek().text == ";":
            raise Problem(line, "for loop without a condition")
        condition = self.expression()
        self.expect(";")
        steps = []
        while self.peek().text != ")":
            if self.peek().text in ("++", "--"):
                operator = self.next().text
                steps.append(Node("step", line, target=self.primary(), operator=operator))
            else:
                target = self.primary()
                operator = self.next().text
                if operator in ("++", "--"):
                    steps.append(Node("step", line, target=target, operator=operator))
                elif operator == "=" or operator in COMPOUND_OPERATORS:
                    steps.append(Node("assign", line, target=target, operator=operator,
                                      value=self.expression()))
                else:
                    raise Problem(line, f"unexpected '{operator}' in a for step")
            if not self.accept(","):
                break
        self.expect(")")
        body = self.statement(in_function)
        return Node("for", line, starts=starts, condition=condition, steps=steps, body=body)


# module structure

class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.parameters = []
        self.items = []
        self.blocks = []


class Function:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.arguments = []
        self.outputs = []
        self.body = []
        self.problem = None
        self.free = set()
        self.calls = set()


def parse_file(path, typedefs):
    parser = Parser(tokenize(Path(path).read_text()), typedefs)
    modules = []
    while parser.peek().kind != "eof":
        token = parser.peek()
        if token.text in ("module", "macromodule"):
            modules.append(parse_module(parser, path))
        elif token.text == ";":
            parser.next()
        else:
            raise Problem(token.line, f"unexpected '{token.text}' outside a module")
    return modules


def parse_module(parser, path):
    line = parser.expect(parser.peek().text).line
    parser.accept("automatic") or parser.accept("static")
    module = Module(parser.name(), path, line)
    if parser.accept("#"):
        parser.expect("(")
        kind = "parameter"
        while not parser.accept(")"):
            if parser.peek().text in ("parameter", "localparam"):
                kind = parser.next().text
            if parser.peek().text == "type":
                raise Problem(parser.peek().line, "type parameters are not supported")
            name, value = parameter_assignment(parser)
            module.parameters.append((name, value, kind))
            module.items.append(Node("parameter", value.line, name=name, value=value, local=kind == "localparam"))
            parser.accept(",")
    if parser.peek().text == "(":
        parse_ports(parser, module)
    parser.expect(";")
    module.items.extend(parse_items(parser, module, ("endmodule",)))
    parser.expect("endmodule")
    if parser.accept(":"):
        parser.name()
    return module


def parameter_assignment(parser):
    names = []
    while parser.peek().text != "=":
        token = parser.next()
        if token.text == "[":
            parser.position -= 1
            parser.skip_balanced()
        elif token.kind == "name":
            names.append(token.text)
        if token.text in (",", ")", ";"):
            raise Problem(token.line, "parameter without a value")
    parser.expect("=")
    return names[-1], parser.expression()


def parse_ports(parser, module):
    parser.expect("(")
    if parser.accept(")"):
        return
    direction = None
    spec = None
    while True:
        token = parser.peek()
        if token.text in ("input", "output", "inout", "ref"):
            direction = parser.next().text
            spec = None
        if parser.peek().kind == "name" and parser.peek(1).text == "." :
            raise Problem(token.line, "interface ports are not supported")
        if parser.starts_declaration() or (parser.peek().text == "[" and direction):
            spec = parser.type_spec()
        if spec is None:
            if direction is None:
                parser.name()
                parser.skip_to(",", ")")
                if parser.accept(")"):
                    return
                parser.expect(",")
                continue
            spec = Node("type", token.line, base="logic", packed=[], automatic=False)
        name_token = parser.peek()
        name = parser.name()
        unpacked = parser.dimensions()
        if parser.accept("="):
            parser.expression()
        module.items.append(Node("declarations", name_token.line, items=[
            Node("declaration", name_token.line, name=name, spec=spec, unpacked=unpacked, value=None)]))
        if parser.accept(")"):
            return
        parser.expect(",")


def parse_items(parser, module, ends):
    items = []
    while parser.peek().text not in ends:
        token = parser.peek()
        text = token.text
        if token.kind == "eof":
            raise Problem(token.line, f"module {module.name} is not closed")
        if text in ("generate", "endgenerate", ";"):
            parser.next()
        elif text in ("localparam", "parameter"):
            parser.next()
            while True:
                name, value = parameter_assignment(parser)
                items.append(Node("parameter", token.line, name=name, value=value,
                                  local=text == "localparam"))
                if not parser.accept(","):
                    break
            parser.expect(";")
        elif text == "typedef":
            items.append(parse_typedef(parser))
        elif text in ("genvar", "assign", "defparam"):
            parser.skip_to(";")
            parser.next()
        elif text in ("always_ff", "always_latch", "initial", "final"):
            parser.next()
            skip_statement(parser)
        elif text == "always":
            parser.next()
            if parser.peek().text == "@" and (
                    parser.peek(1).text == "*" or parser.peek(1).text == "(" and parser.peek(2).text == "*"
                    and parser.peek(3).text == ")"):
                parser.next()
                if parser.accept("("):
                    parser.expect("*")
                    parser.expect(")")
                else:
                    parser.expect("*")
                items.append(comb_block(parser, module, token.line))
            else:
                skip_statement(parser)
        elif text == "always_comb":
            parser.next()
            items.append(comb_block(parser, module, token.line))
        elif text in ("function", "task"):
            items.append(parse_function(parser))
        elif text == "for":
            items.append(parse_generate_for(parser, module))
        elif text == "if":
            items.append(parse_generate_if(parser, module))
        elif text == "begin":
            items.append(Node("scope", token.line, items=generate_body(parser, module)))
        elif text in ("assert", "assume", "cover", "restrict"):
            skip_statement(parser)
        elif text in ("property", "sequence", "clocking", "covergroup", "checker"):
            parser.skip_to("end" + text)
            parser.next()
            if parser.accept(":"):
                parser.name()
        elif text in ("input", "output", "inout"):
            parser.next()
            spec = parser.type_spec()
            items.append(Node("declarations", token.line, items=parser.declarators(spec, False)))
            parser.expect(";")
        elif parser.starts_declaration():
            spec = parser.type_spec()
            items.append(Node("declarations", token.line, items=parser.declarators(spec, False)))
            parser.expect(";")
        elif token.kind == "name" and parser.peek(1).kind == "name" or (
                token.kind == "name" and parser.peek(1).text == "#"):
            items.append(parse_instance(parser))
        else:
            raise Problem(token.line, f"unexpected '{text}' in module {module.name}")
    return items


def comb_block(parser, module, line):
    start = parser.position
    try:
        body = parser.statement()
    except Problem as problem:
        parser.position = start
        skip_statement(parser)
        block = Node("comb", line, body=None, problem=problem, module=module)
    else:
        block = Node("comb", line, body=body, problem=None, module=module)
    module.blocks.append(block)
    return block


def skip_statement(parser):
    token = parser.peek()
    text = token.text
    if text in ("@", "#"):
        parser.next()
        if parser.peek().text == "(":
            parser.skip_balanced()
        else:
            parser.next()
        return skip_statement(parser)
    if text == "begin" or text == "fork":
        closers = ("end",) if text == "begin" else ("join", "join_any", "join_none")
        parser.next()
        if parser.accept(":"):
            parser.name()
        while parser.peek().text not in closers:
            if parser.peek().kind == "eof":
                raise Problem(token.line, f"'{text}' is not closed")
            skip_statement(parser)
        parser.next()
        if parser.accept(":"):
            parser.name()
        return
    if text in ("unique", "unique0", "priority"):
        parser.next()
        return skip_statement(parser)
    if text == "if":
        parser.next()
        parser.skip_balanced()
        skip_statement(parser)
        if parser.accept("else"):
            skip_statement(parser)
        return
    if text in ("case", "casez", "casex", "randcase"):
        parser.next()
        if text != "randcase":
            parser.skip_balanced()
        depth = 1
        while depth:
            word = parser.next().text
            depth += word in ("case", "casez", "casex", "randcase")
            depth -= word == "endcase"
        return
    if text in ("for", "foreach", "while", "repeat"):
        parser.next()
        parser.skip_balanced()
        return skip_statement(parser)
    if text == "forever":
        parser.next()
        return skip_statement(parser)
    if text == "do":
        raise Problem(token.line, "do-while is not supported")
    if text in ("assert", "assume", "cover"):
        parser.skip_to(";", "else")
        if parser.accept("else"):
            return skip_statement(parser)
        parser.next()
        return
    parser.skip_to(";")
    parser.next()


def parse_typedef(parser):
    line = parser.expect("typedef").line
    token = parser.peek()
    if token.text == "struct":
        parser.next()
        parser.accept("packed")
        while parser.peek().text in ("signed", "unsigned"):
            parser.next()
        parser.expect("{")
        fields = []
        while not parser.accept("}"):
            spec = parser.type_spec()
            fields.extend(parser.declarators(spec, False))
            parser.expect(";")
        packed = parser.dimensions()
        name = parser.name()
        parser.expect(";")
        parser.typedefs.add(name)
        return Node("typedef", line, name=name, fields=fields, packed=packed, spec=None, constants=[])
    if token.text == "enum":
        parser.next()
        spec = parser.type_spec() if parser.peek().text != "{" else Node(
            "type", line, base="int", packed=[], automatic=False)
        parser.expect("{")
        constants = []
        while True:
            constant_line = parser.peek().line
            constant = parser.name()
            if parser.peek().text == "[":
                raise Problem(constant_line, "enum name ranges are not supported")
            value = parser.expression() if parser.accept("=") else None
            constants.append((constant, value))
            if parser.accept("}"):
                break
            parser.expect(",")
        name = parser.name()
        parser.expect(";")
        parser.typedefs.add(name)
        return Node("typedef", line, name=name, fields=None, packed=[], spec=spec, constants=constants)
    if token.text in ("union", "class", "interface"):
        raise Problem(token.line, f"typedef {token.text} is not supported")
    spec = parser.type_spec()
    name = parser.name()
    unpacked = parser.dimensions()
    if unpacked:
        raise Problem(line, "typedef with unpacked dimensions is not supported")
    parser.expect(";")
    parser.typedefs.add(name)
    return Node("typedef", line, name=name, fields=None, packed=[], spec=spec, constants=[])


def parse_function(parser):
    keyword = parser.next()
    ending = "end" + keyword.text
    parser.accept("automatic") or parser.accept("static")
    header = []
    while parser.peek().text not in ("(", ";"):
        token = parser.next()
        if token.text == "[":
            parser.position -= 1
            parser.skip_balanced()
        elif token.kind == "name":
            header.append(token.text)
    function = Function(header[-1], keyword.line)
    start = parser.position
    try:
        if parser.accept("("):
            direction = "input"
            while not parser.accept(")"):
                if parser.peek().text in ("input", "output", "inout", "ref"):
                    direction = parser.next().text
                names = []
                while parser.peek().text not in (",", ")", "="):
                    token = parser.next()
                    if token.text == "[":
                        parser.position -= 1
                        parser.skip_balanced()
                    elif token.kind == "name":
                        names.append(token.text)
                if parser.accept("="):
                    parser.expression()
                function.arguments.append(names[-1])
                if direction != "input":
                    function.outputs.append(names[-1])
                parser.accept(",")
        parser.expect(";")
        while parser.peek().text != ending:
            if parser.peek().text in ("input", "output", "inout", "ref"):
                raise Problem(parser.peek().line, "arguments declared in the body are not supported")
            function.body.append(parser.statement(in_function=True))
    except Problem as problem:
        function.problem = problem
        parser.position = start
        parser.skip_to(ending)
    parser.expect(ending)
    if parser.accept(":"):
        parser.name()
    if not function.problem:
        declared = set(function.arguments) | {function.name}
        used = set()
        for statement in function.body:
            collect_names(statement, declared, used, function.calls)
        function.free = used - declared
    return Node("function", keyword.line, function=function)


def collect_names(node, declared, used, calls):
    if node is None:
        return
    if isinstance(node, (list, tuple)):
        for item in node:
            if isinstance(item, (Node, list, tuple)):
                collect_names(item, declared, used, calls)
        return
    if node.kind == "declaration":
        declared.add(node.name)
    if node.kind == "reference":
        used.add(node.name)
    if node.kind == "call" and hasattr(node, "function"):
        calls.add(node.function)
    for key, value in node.__dict__.items():
        if key != "line" and isinstance(value, (Node, list, tuple)):
            collect_names(value, declared, used, calls)


def parse_generate_for(parser, module):
    line = parser.expect("for").line
    parser.expect("(")
    parser.accept("genvar")
    variable = parser.name()
    parser.expect("=")
    start = parser.expression()
    parser.expect(";")
    condition = parser.expression()
    parser.expect(";")
    if parser.peek().text in ("++", "--"):
        operator = parser.next().text
        if parser.name() != variable:
            raise Problem(line, "generate loop steps another variable")
        step = (operator, None)
    else:
        if parser.name() != variable:
            raise Problem(line, "generate loop steps another variable")
        operator = parser.next().text
        step = (operator, None if operator in ("++", "--") else parser.expression())
    parser.expect(")")
    return Node("generate_for", line, variable=variable, start=start, condition=condition,
                step=step, items=generate_body(parser, module))


def parse_generate_if(parser, module):
    line = parser.expect("if").line
    parser.expect("(")
    condition = parser.expression()
    parser.expect(")")
    then = generate_body(parser, module)
    otherwise = []
    if parser.accept("else"):
        if parser.peek().text == "if":
            otherwise = [parse_generate_if(parser, module)]
        else:
            otherwise = generate_body(parser, module)
    return Node("generate_if", line, condition=condition, then=then, otherwise=otherwise)


def generate_body(parser, module):
    if parser.accept("begin"):
        if parser.accept(":"):
            parser.name()
        items = parse_items(parser, module, ("end",))
        parser.expect("end")
        if parser.accept(":"):
            parser.name()
        return items
    raise Problem(parser.peek().line, "generate item without begin/end is not supported")


def parse_instance(parser):
    line = parser.peek().line
    module_name = parser.name()
    overrides = []
    if parser.accept("#"):
        parser.expect("(")
        while not parser.accept(")"):
            if parser.accept("."):
                name = parser.name()
                parser.expect("(")
                value = None if parser.peek().text == ")" else parser.expression()
                parser.expect(")")
                overrides.append((name, value))
            else:
                overrides.append((None, parser.expression()))
            parser.accept(",")
    while True:
        parser.name()
        parser.dimensions()
        if parser.peek().text != "(":
            raise Problem(parser.peek().line, f"unexpected '{parser.peek().text}' in an instance of {module_name}")
        parser.skip_balanced()
        if not parser.accept(","):
            break
    parser.expect(";")
    return Node("instance", line, module=module_name, overrides=overrides)


# elaboration

class Constant:
    __slots__ = ("value",)

    def __init__(self, value):
        self.value = value


class Type:
    __slots__ = ("dimensions", "fields", "size")

    def __init__(self, dimensions, fields=None):
        self.dimensions = dimensions
        self.fields = fields
        size = sum(field.size for _, field in fields) if fields else 1
        for left, right in dimensions:
            size *= abs(left - right) + 1
        self.size = size


class Variable:
    count = 0

    def __init__(self, name, type_, line, local):
        Variable.count += 1
        self.identity = Variable.count
        self.name = name
        self.type = type_
        self.line = line
        self.local = local


class Scope:
    def __init__(self, parent=None):
        self.parent = parent
        self.names = {}

    def find(self, name):
        scope = self
        while scope is not None:
            if name in scope.names:
                return scope.names[name]
            scope = scope.parent
        return None


def truncate(value, width):
    if value is None or width is None:
        return value
    return value & ((1 << width) - 1)


def evaluate(node, scope):
    """Constant value of an expression, None when it depends on a variable."""
    kind = node.kind
    if kind == "number":
        return node.value
    if kind == "reference":
        entity = scope.find(node.name)
        if not isinstance(entity, Constant) or entity.value is None:
            return None
        value = entity.value
        for select in node.selects:
            if select[0] == "index":
                index = evaluate(select[1], scope)
                if index is None:
                    return None
                value = (value >> index) & 1
            elif select[0] == "range":
                high, low = evaluate(select[1], scope), evaluate(select[2], scope)
                if high is None or low is None:
                    return None
                value = (value >> low) & ((1 << (high - low + 1)) - 1)
            else:
                return None
        return value
    if kind == "cast":
        value = evaluate(node.operand, scope)
        if node.target.kind == "number":
            return truncate(value, node.target.value)
        if node.target.kind == "type" and node.target.name in ATOM_BITS:
            return truncate(value, ATOM_BITS[node.target.name]) if value is not None and value >= 0 else value
        return value
    if kind == "unary":
        value = evaluate(node.operand, scope)
        if value is None:
            return None
        operator = node.operator
        if operator == "!":
            return int(value == 0)
        if operator == "-":
            return -value
        if operator == "+":
            return value
        if operator == "~":
            return ~value
        if operator == "|":
            return int(value != 0)
        if operator == "^" and value >= 0:
            return bin(value).count("1") & 1
        return None
    if kind == "binary":
        operator = node.operator
        left = evaluate(node.left, scope)
        if operator == "&&" and left == 0 or operator == "||" and left not in (None, 0):
            return int(operator == "||")
        right = evaluate(node.right, scope)
        if operator == "&&":
            return 0 if right == 0 else (None if left is None or right is None else 1)
        if operator == "||":
            return 1 if right not in (None, 0) else (None if left is None or right is None else 0)
        if left is None or right is None:
            return None
        return binary_value(operator, left, right)
    if kind == "ternary":
        condition = evaluate(node.condition, scope)
        if condition is None:
            return None
        return evaluate(node.true if condition else node.false, scope)
    if kind == "call":
        if node.function == "$clog2" and len(node.arguments) == 1:
            value = evaluate(node.arguments[0], scope)
            return None if value is None else max(0, (value - 1).bit_length())
        if node.function in ("$signed", "$unsigned") and len(node.arguments) == 1:
            return evaluate(node.arguments[0], scope)
        if node.function == "$bits" and len(node.arguments) == 1 and node.arguments[0].kind == "reference":
            entity = scope.find(node.arguments[0].name)
            if isinstance(entity, Variable) and not node.arguments[0].selects:
                return entity.type.size
        return None
    if kind == "concatenation" or kind == "replicate":
        return None
    return None


def binary_value(operator, left, right):
    if operator in ("==", "==="):
        return int(left == right)
    if operator in ("!=", "!=="):
        return int(left != right)
    if operator == "<":
        return int(left < right)
    if operator == "<=":
        return int(left <= right)
    if operator == ">":
        return int(left > right)
    if operator == ">=":
        return int(left >= right)
    if operator == "+":
        return left + right
    if operator == "-":
        return left - right
    if operator == "*":
        return left * right
    if operator in ("/", "%"):
        if right == 0:
            return None
        quotient = abs(left) // abs(right)
        if (left < 0) != (right < 0):
            quotient = -quotient
        return quotient if operator == "/" else left - quotient * right
    if operator == "**":
        return left ** right if right >= 0 else None
    if operator in ("<<", "<<<"):
        return left << right if 0 <= right < 4096 else None
    if operator in (">>", ">>>"):
        return left >> right if right >= 0 else None
    if operator == "&":
        return left & right
    if operator == "|":
        return left | right
    if operator == "^":
        return left ^ right
    if operator in ("~^", "^~"):
        return ~(left ^ right)
    return None


def constant(node, scope, what):
    value = evaluate(node, scope)
    if value is None:
        raise Problem(node.line, f"{what} is not a constant")
    return value


def resolve_type(spec, unpacked, scope):
    dimensions = []
    for left, right in unpacked:
        if right is None:
            size = constant(left, scope, "array size")
            dimensions.append((0, size - 1))
        else:
            dimensions.append((constant(left, scope, "array bound"), constant(right, scope, "array bound")))
    for left, right in spec.packed:
        if right is None:
            raise Problem(spec.line, "packed dimension without a range")
        dimensions.append((constant(left, scope, "vector bound"), constant(right, scope, "vector bound")))
    base = spec.base
    if base in VECTOR_TYPES:
        return Type(dimensions)
    if base in ATOM_BITS:
        return Type(dimensions + [(ATOM_BITS[base] - 1, 0)])
    named = scope.find(base)
    if not isinstance(named, Type):
        raise Problem(spec.line, f"unknown type {base}")
    return Type(dimensions + named.dimensions, named.fields)


class Elaboration:
    """One module under one set of parameter values."""

    def __init__(self, module, overrides, checker):
        self.module = module
        self.overrides = overrides
        self.checker = checker
        self.pending = []

    def run(self):
        scope = Scope()
        self.items(self.module.items, scope)
        for block, block_scope in self.pending:
            self.checker.analyse(block, block_scope)

    def items(self, items, scope):
        for item in items:
            kind = item.kind
            if kind == "parameter":
                if not item.local and item.name in self.overrides:
                    value = self.overrides[item.name]
                else:
                    value = evaluate(item.value, scope)
                scope.names[item.name] = Constant(value)
            elif kind == "typedef":
                self.typedef(item, scope)
            elif kind == "declarations":
                for declaration in item.items:
                    scope.names[declaration.name] = Variable(
                        declaration.name, resolve_type(declaration.spec, declaration.unpacked, scope),
                        declaration.line, False)
            elif kind == "function":
                scope.names[item.function.name] = (item.function, scope)
            elif kind == "comb":
                self.pending.append((item, scope))
            elif kind == "instance":
                self.checker.instance(item, scope)
            elif kind == "scope":
                self.items(item.items, Scope(scope))
            elif kind == "generate_if":
                chosen = constant(item.condition, scope, "generate condition")
                self.items(item.then if chosen else item.otherwise, Scope(scope))
            elif kind == "generate_for":
                self.generate_for(item, scope)

    def typedef(self, item, scope):
        if item.fields is not None:
            fields = [(field.name, resolve_type(field.spec, field.unpacked, scope)) for field in item.fields]
            packed = [(constant(left, scope, "vector bound"), constant(right, scope, "vector bound"))
                      for left, right in item.packed]
            scope.names[item.name] = Type(packed, fields)
            return
        named = resolve_type(item.spec, [], scope)
        scope.names[item.name] = named
        value = -1
        for constant_name, expression in item.constants:
            value = constant(expression, scope, "enum value") if expression is not None else value + 1
            scope.names[constant_name] = Constant(value)

    def generate_for(self, item, scope):
        value = constant(item.start, scope, "generate loop start")
        count = 0
        while True:
            inner = Scope(scope)
            inner.names[item.variable] = Constant(value)
            if not constant(item.condition, inner, "generate loop condition"):
                break
            self.items(item.items, inner)
            value = step_value(item.step[0], item.step[1], value, inner, item.line)
            count += 1
            if count > 100000:
                raise Problem(item.line, "generate loop does not end")


def step_value(operator, expression, value, scope, line):
    if operator == "++":
        return value + 1
    if operator == "--":
        return value - 1
    amount = constant(expression, scope, "loop step")
    if operator == "=":
        return amount
    if operator in COMPOUND_OPERATORS:
        result = binary_value(operator[:-1], value, amount)
        if result is not None:
            return result
    raise Problem(line, f"loop step {operator} is not supported")


# analysis

class Frame:
    __slots__ = ("instance", "iteration")

    def __init__(self, instance):
        self.instance = instance
        self.iteration = 0


class BlockRun:
    """Must-written bits through one elaborated block, unrolled."""

    LIMIT = 1000000

    def __init__(self, names):
        self.names = names
        self.locals = {}
        self.may = {}
        self.writes = {}
        self.reads = []
        self.frames = []
        self.loops = {}
        self.instances = 0
        self.order = 0
        self.work = 0

    def context(self):
        return tuple((frame.instance, frame.iteration) for frame in self.frames)

    def tick(self, line):
        self.order += 1
        self.work += 1
        if self.work > self.LIMIT:
            raise Problem(line, "the unrolled block is too large to analyse")
        return self.order

    # bits of a select

    def mask(self, variable, selects, scope, line):
        """Bits the select may touch, and whether they are exactly known."""
        dimensions = variable.type.dimensions
        fields = variable.type.fields
        level = 0
        offsets = [0]
        exact = True
        sliced = False
        for select in selects:
            if sliced:
                raise Problem(line, f"select after a part-select of {variable.name}")
            if select[0] == "field":
                if level < len(dimensions) or not fields:
                    raise Problem(line, f"{variable.name} has no field {select[1]} here")
                offset = 0
                found = None
                for name, field in reversed(fields):
                    if name == select[1]:
                        found = field
                        break
                    offset += field.size
                if found is None:
                    raise Problem(line, f"{variable.name} has no field {select[1]}")
                offsets = [base + offset for base in offsets]
                dimensions, fields, level = found.dimensions, found.fields, 0
                continue
            if level >= len(dimensions):
                raise Problem(line, f"too many selects on {variable.name}")
            left, right = dimensions[level]
            low, high = min(left, right), max(left, right)
            stride = Type(dimensions[level + 1:], fields).size
            kind = select[0]
            if kind == "index":
                index = evaluate(select[1], scope)
                if index is None:
                    indices = range(low, high + 1)
                    exact = False
                else:
                    indices = [index]
            else:
                sliced = True
                if kind == "range":
                    first, second = evaluate(select[1], scope), evaluate(select[2], scope)
                    if first is None or second is None:
                        raise Problem(line, f"part-select bounds of {variable.name} are not constant")
                    indices = range(min(first, second), max(first, second) + 1)
                else:
                    width = constant(select[2], scope, "part-select width")
                    base = evaluate(select[1], scope)
                    if base is None:
                        indices = range(low, high + 1)
                        exact = False
                    elif kind == "up":
                        indices = range(base, base + width)
                    else:
                        indices = range(base - width + 1, base + 1)
            positions = [abs(index - right) * stride for index in indices if low <= index <= high]
            offsets = [base + position for base in offsets for position in positions]
            if len(offsets) > 65536:
                raise Problem(line, f"select of {variable.name} is too wide to analyse")
            level += 1
        unit = (1 << Type(dimensions[level:], fields).size) - 1
        bits = 0
        for offset in offsets:
            bits |= unit << offset
        return bits, exact

    # reads

    def read(self, node, state, scope):
        kind = node.kind
        if kind == "reference":
            for select in node.selects:
                for part in select[1:]:
                    if isinstance(part, Node):
                        self.read(part, state, scope)
            if node.name in self.names:
                entity = scope.find(node.name)
                if isinstance(entity, Variable):
                    bits, _ = self.mask(entity, node.selects, scope, node.line)
                    self.check(entity, bits, state, node.text, node.line)
        elif kind == "call":
            for argument in node.arguments:
                self.read(argument, state, scope)
            if not node.function.startswith("$"):
                self.call(node, state, scope)
        elif kind == "unary":
            self.read(node.operand, state, scope)
        elif kind == "cast":
            self.read(node.operand, state, scope)
        elif kind == "binary":
            self.read(node.left, state, scope)
            left = evaluate(node.left, scope)
            if node.operator == "&&" and left == 0 or node.operator == "||" and left not in (None, 0):
                return
            self.read(node.right, state, scope)
        elif kind == "ternary":
            self.read(node.condition, state, scope)
            condition = evaluate(node.condition, scope)
            if condition is None or condition:
                self.read(node.true, state, scope)
            if condition is None or not condition:
                self.read(node.false, state, scope)
        elif kind == "replicate":
            self.read(node.count, state, scope)
            for item in node.items:
                self.read(item, state, scope)
        elif kind in ("concatenation", "pattern"):
            for item in node.items:
                self.read(item, state, scope)

    def call(self, node, state, scope, seen=None):
        entry = scope.find(node.function)
        if not isinstance(entry, tuple):
            raise Problem(node.line, f"call of {node.function}, which is not a function of this module")
        function, definition = entry
        if function.problem:
            raise Problem(function.problem.line,
                          f"function {function.name} called at line {node.line}: {function.problem.message}")
        if function.outputs:
            raise Problem(node.line, f"function {function.name} has output arguments")
        seen = seen or set()
        if function.name in seen:
            raise Problem(node.line, f"recursive function {function.name}")
        seen.add(function.name)
        for name in sorted(function.free):
            if name in self.names:
                entity = definition.find(name)
                if isinstance(entity, Variable):
                    self.check(entity, (1 << entity.type.size) - 1, state,
                               f"{name} (inside {function.name})", node.line)
        for called in sorted(function.calls):
            if not called.startswith("$"):
                self.call(Node("call", node.line, function=called, arguments=[]), state, definition, seen)

    def check(self, variable, bits, state, text, line):
        missing = bits & ~state.get(variable.identity, 0)
        if missing:
            self.reads.append((self.tick(line), variable, missing, text, line, self.context()))

    # writes

    def write(self, target, state, scope, compound):
        if target.kind == "concatenation":
            for item in target.items:
                self.write(item, state, scope, compound)
            return
        if target.kind != "reference":
            raise Problem(target.line, "assignment to something other than a variable")
        for select in target.selects:
            for part in select[1:]:
                if isinstance(part, Node):
                    self.read(part, state, scope)
        entity = scope.find(target.name)
        if not isinstance(entity, Variable):
            what = "a constant or loop variable" if isinstance(entity, Constant) else "not declared"
            raise Problem(target.line, f"assignment to {target.name}, which is {what}")
        bits, exact = self.mask(entity, target.selects, scope, target.line)
        if compound:
            self.check(entity, bits, state, target.text, target.line)
        identity = entity.identity
        if exact:
            state[identity] = state.get(identity, 0) | bits
        self.may[identity] = self.may.get(identity, 0) | bits
        self.writes.setdefault(identity, []).append((self.tick(target.line), bits, target.line, self.context()))

    # statements

    def run(self, node, state, scope):
        kind = node.kind
        if kind == "block":
            inner = Scope(scope)
            for item in node.items:
                state = self.run(item, state, inner)
            return state
        if kind == "declarations":
            for declaration in node.items:
                variable = self.locals.get(id(declaration))
                if variable is None:
                    variable = Variable(declaration.name,
                                        resolve_type(declaration.spec, declaration.unpacked, scope),
                                        declaration.line, True)
                    self.locals[id(declaration)] = variable
                scope.names[declaration.name] = variable
                if declaration.value is not None:
                    self.read(declaration.value, state, scope)
                    # a static initializer runs once at time zero, so it does
                    # not count as a write of this run
                    if declaration.spec.automatic:
                        self.write(Node("reference", declaration.line, name=declaration.name, selects=[],
                                        text=declaration.name), state, scope, False)
            return state
        if kind == "assign":
            self.read(node.value, state, scope)
            self.write(node.target, state, scope, node.operator != "=")
            return state
        if kind == "step":
            self.write(node.target, state, scope, True)
            return state
        if kind == "call":
            self.read(node.call, state, scope)
            return state
        if kind == "null":
            return state
        if kind == "if":
            self.read(node.condition, state, scope)
            condition = evaluate(node.condition, scope)
            if condition is not None:
                chosen = node.then if condition else node.otherwise
                return self.run(chosen, state, scope) if chosen else state
            then = self.run(node.then, dict(state), scope)
            otherwise = self.run(node.otherwise, dict(state), scope) if node.otherwise else state
            return meet([then, otherwise])
        if kind == "case":
            return self.case(node, state, scope)
        if kind == "for":
            return self.loop(node, state, scope)
        raise Problem(node.line, f"'{kind}' statement is not supported")

    def case(self, node, state, scope):
        self.read(node.selector, state, scope)
        selector = evaluate(node.selector, scope)
        outcomes = []
        default = None
        for labels, statement in node.items:
            if labels is None:
                default = statement
                continue
            for label in labels:
                self.read(label, state, scope)
            values = [evaluate(label, scope) for label in labels]
            if selector is not None and None not in values:
                if selector in values:
                    return self.run(statement, state, scope)
                continue
            outcomes.append(self.run(statement, dict(state), scope))
        if selector is not None and not outcomes:
            return self.run(default, state, scope) if default else state
        outcomes.append(self.run(default, dict(state), scope) if default else state)
        return meet(outcomes)

    def loop(self, node, state, scope):
        inner = Scope(scope)
        variable = None
        for start in node.starts:
            if start.kind == "declaration":
                self.read(start.value, state, scope)
                variable = start.name
                inner.names[variable] = Constant(constant(start.value, scope, "loop start"))
            else:
                self.read(start.value, state, scope)
                self.write(start.target, state, scope, False)
                if start.target.selects:
                    raise Problem(node.line, "loop variable with a select")
                variable = start.target.name
                inner.names[variable] = Constant(constant(start.value, scope, "loop start"))
        self.instances += 1
        self.loops[self.instances] = (variable, node.line)
        frame = Frame(self.instances)
        self.frames.append(frame)
        while True:
            self.read(node.condition, state, inner)
            if not constant(node.condition, inner, "loop condition"):
                break
            state = self.run(node.body, state, Scope(inner))
            for step in node.steps:
                if step.target.kind != "reference" or step.target.selects:
                    raise Problem(node.line, "loop step on something other than the loop variable")
                holder = inner.names.get(step.target.name)
                if not isinstance(holder, Constant):
                    raise Problem(node.line, f"loop step on {step.target.name}, not the loop variable")
                if step.kind == "step":
                    holder.value = step_value(step.operator, None, holder.value, inner, node.line)
                else:
                    holder.value = step_value(step.operator, step.value, holder.value, inner, node.line)
            frame.iteration += 1
            self.tick(node.line)
        self.frames.pop()
        return state


def meet(states):
    result = {}
    for identity in set(states[0]).intersection(*states[1:]):
        bits = states[0][identity]
        for other in states[1:]:
            bits &= other[identity]
        if bits:
            result[identity] = bits
    return result


def written_names(node, names):
    if node is None:
        return
    if isinstance(node, (list, tuple)):
        for item in node:
            if isinstance(item, (Node, list, tuple)):
                written_names(item, names)
        return
    if node.kind in ("assign", "step"):
        targets = node.target.items if node.target.kind == "concatenation" else [node.target]
        names.update(target.name for target in targets if target.kind == "reference")
    for key, value in node.__dict__.items():
        if key != "line" and isinstance(value, (Node, list, tuple)):
            written_names(value, names)


class Checker:
    def __init__(self):
        self.modules = {}
        self.problems = {}
        self.findings = {}
        self.blocks = {}
        self.checked = set()
        self.queue = []
        self.seen = set()

    def problem(self, path, line, message):
        self.problems.setdefault((str(path), line, message), None)

    def load(self, paths):
        typedefs = set()
        for path in paths:
            try:
                modules = parse_file(path, typedefs)
            except Problem as problem:
                self.problem(path, problem.line, problem.message)
                continue
            except OSError as error:
                self.problem(path, 0, f"cannot read the file: {error.strerror}")
                continue
            for module in modules:
                self.modules[module.name] = module
                for block in module.blocks:
                    self.blocks[(str(path), block.line)] = block
                    if block.problem:
                        self.problem(path, block.problem.line, block.problem.message)

    def elaborate_all(self):
        for module in self.modules.values():
            self.enqueue(module, {})
        while self.queue:
            module, overrides = self.queue.pop(0)
            try:
                Elaboration(module, overrides, self).run()
            except Problem as problem:
                self.problem(module.path, problem.line, f"module {module.name}: {problem.message}")

    def enqueue(self, module, overrides):
        key = (module.name, tuple(sorted(overrides.items())))
        if key not in self.seen:
            self.seen.add(key)
            self.queue.append((module, overrides))

    def instance(self, item, scope):
        module = self.modules.get(item.module)
        if module is None:
            return
        public = [name for name, _, kind in module.parameters if kind == "parameter"]
        overrides = {}
        for position, (name, expression) in enumerate(item.overrides):
            if expression is None:
                continue
            if name is None:
                if position >= len(public):
                    raise Problem(item.line, f"too many parameters for {module.name}")
                name = public[position]
            if name not in public:
                raise Problem(item.line, f"{module.name} has no parameter {name}")
            overrides[name] = constant(expression, scope, f"parameter {name} of {module.name}")
        self.enqueue(module, overrides)

    def analyse(self, block, scope):
        path = str(block.module.path)
        if block.body is None:
            return
        names = set()
        written_names(block.body, names)
        run = BlockRun(names)
        try:
            run.run(block.body, {}, Scope(scope))
        except Problem as problem:
            self.problem(path, problem.line, problem.message)
            return
        self.checked.add((path, block.line))
        for order, variable, missing, text, line, context in run.reads:
            relevant = missing & run.may.get(variable.identity, 0)
            if relevant:
                why = self.reason(run, variable, relevant, order, context, text)
                self.findings.setdefault((path, line, variable.name, why), None)

    def reason(self, run, variable, bits, order, context, text):
        writes = run.writes.get(variable.identity, [])
        later = next((write for write in writes if write[0] > order and write[1] & bits), None)
        suffix = ", and a variable declared in the block keeps the previous run's value" if variable.local else ""
        if later:
            loop = self.later_loop(run, context, later[3])
            if loop:
                return f"{text} is read before a later iteration of the loop over {loop[0]} (line {loop[1]}) writes it at line {later[2]}{suffix}"
            return f"{text} is read before its write at line {later[2]}{suffix}"
        earlier = next((write for write in writes if write[1] & bits), None)
        where = f" (written at line {earlier[2]})" if earlier else ""
        return f"{text} is not written on every path before this read{where}{suffix}"

    def later_loop(self, run, read_context, write_context):
        for (read_loop, read_iteration), (write_loop, write_iteration) in zip(read_context, write_context):
            if read_loop != write_loop:
                return None
            if read_iteration != write_iteration:
                return run.loops[read_loop] if write_iteration > read_iteration else None
        return None


def main(arguments):
    design = Path("design.json")
    if arguments[:1] == ["--design"]:
        design = Path(arguments[1])
        arguments = arguments[2:]
    if arguments:
        paths = [Path(argument) for argument in arguments]
    else:
        try:
            paths = [design.parent / name for name in json.loads(design.read_text())["files"]]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL comb_order: cannot read the RTL list from {design}: {error}")
            return 1
    checker = Checker()
    checker.load(paths)
    checker.elaborate_all()
    for key, block in sorted(checker.blocks.items()):
        if block.body is not None and key not in checker.checked and not any(
                problem[0] == key[0] for problem in checker.problems):
            checker.problem(key[0], key[1], "block never elaborated with the parameter values in use, so not checked")
    for path, line, name, why in sorted(checker.findings, key=lambda item: (item[0], item[1], item[2])):
        print(f"{path}:{line}: {name}: {why}")
    for path, line, message in sorted(checker.problems, key=lambda item: (item[0], item[1])):
        print(f"{path}:{line}: cannot analyse: {message}")
    blocks = counted(len(checker.blocks), "block")
    files = counted(len(paths), "file")
    if checker.findings or checker.problems:
        parts = []
        if checker.findings:
            parts.append(f"{counted(len(checker.findings), 'read')} before write")
        if checker.problems:
            parts.append(f"{counted(len(checker.problems), 'place')} not analysed")
        print(f"FAIL comb_order: {' and '.join(parts)} in {blocks} of {files}")
        return 1
    print(f"PASS comb_order: {blocks} in {files}")
    return 0


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
