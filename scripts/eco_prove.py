"""Proofs that nets of two gate netlists compute the same function, by an SMT solver.

Each net is written as a term named by its structural signature, so that the parts both designs
build alike are one term, and the rest is written down to the named sources (registers, macros,
ports, spares and constants). A query that the solver leaves open counts as a difference.
"""

import re
import subprocess

from eco_design import InputError

TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]")


def smt_function(expression, symbols):
    """A Liberty function in SMT-LIB, over the symbols of its input pins."""
    tokens = TOKEN.findall(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(not {primary()})"
        elif token == "(":
            value = alternatives()
            if take() != ")":
                raise InputError(f"unbalanced function {expression}")
        elif token == "0":
            value = "false"
        elif token == "1":
            value = "true"
        elif token in symbols:
            value = symbols[token]
        else:
            raise InputError(f"unknown pin {token} in {expression}")
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"(and {value} {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"(xor {value} {product()})"
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"(or {value} {exclusive()})"
        return value

    result = alternatives()
    if position != len(tokens):
        raise InputError(f"unparsed function {expression}")
    return result


class ConeProver:
    """Batches of equality queries between a net of one view and a net of the other.

    Both views must share one signature table."""

    def __init__(self, first, second, solver="z3", timeout_s=20):
        self.views = (first, second)
        self.solver = solver
        self.timeout_s = timeout_s
        self.queries = 0
        self.proved = 0

    def _term(self, side, net, lines, defined):
        """The symbol of a net, with the definitions that it needs appended to lines."""
        view = self.views[side]
        if net is None:
            return "false"
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = f"g{view.sig(current)}"
            if symbol in defined:
                stack.pop()
                continue
            source = view.source(current)
            if source is not None:
                if source[0] == "K":
                    lines.append(f"(define-fun {symbol} () Bool {'true' if source[1] == '1' else 'false'})")
                else:
                    lines.append(f"(declare-const {symbol} Bool)")
                defined.add(symbol)
                stack.pop()
                continue
            name, pin = view.driver[current]
            cell = view.cell(name)
            instance = view.design.instances[name]
            inputs = [instance.pins.get(input_pin) for input_pin in cell.inputs]
            pending = [input_net for input_net in inputs if input_net is not None and f"g{view.sig(input_net)}" not in defined]
            if pending:
                stack.extend(pending)
                continue
            symbols = {input_pin: (f"g{view.sig(input_net)}" if input_net is not None else "false")
                       for input_pin, input_net in zip(cell.inputs, inputs)}
            lines.append(f"(define-fun {symbol} () Bool {smt_function(cell.functions[pin], symbols)})")
            defined.add(symbol)
            stack.pop()
        return f"g{view.sig(net)}"

    def prove(self, pairs):
        """For each (net of the first view, net of the second, inverted) a verdict: True where the
        two are proved equal (or complementary where inverted), False otherwise."""
        verdicts = [False] * len(pairs)
        if not pairs:
            return verdicts
        definitions = ["(set-option :produce-models false)"]
        defined = set()
        checks = []
        for first_net, second_net, inverted in pairs:
            first_symbol = self._term(0, first_net, definitions, defined)
            second_symbol = self._term(1, second_net, definitions, defined)
            relation = "=" if inverted else "xor"
            checks += ["(push 1)", f"(assert ({relation} {first_symbol} {second_symbol}))", "(check-sat)", "(pop 1)"]
        text = "\n".join(definitions + checks) + "\n(exit)\n"
        try:
            result = subprocess.run([self.solver, "-in", "-smt2", f"-t:{self.timeout_s * 1000}"], input=text,
                                    capture_output=True, text=True, timeout=self.timeout_s * len(pairs) + 600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise InputError(f"the solver did not answer: {error}") from error
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        errors = [line for line in answers if line.startswith("(error")]
        if errors or len(answers) != len(pairs):
            raise InputError(f"the solver gave {len(answers)} answers to {len(pairs)} queries: "
                             f"{(errors or answers[-1:] or [result.stderr.strip()])[0]}")
        for index, answer in enumerate(answers):
            if answer not in ("sat", "unsat", "unknown"):
                raise InputError(f"unread solver answer {answer!r}")
            verdicts[index] = answer == "unsat"
        self.queries += len(pairs)
        self.proved += sum(verdicts)
        return verdicts
