#!/usr/bin/env python3
"""Check that layout and constraint scripts call only OpenROAD's commands and options.

The command list comes from the installed OpenROAD (scripts/openroad_commands.tcl writes it). Each
Tcl file is parsed into commands, with the bodies of Tcl's control commands and every command
substitution parsed as scripts too. A command passes when it is

- a command of OpenROAD's interpreter (Tcl's own included), with every literal option of it in the
  usage that OpenROAD declares for it or, for a procedure without one, named in its body or in the
  bodies of the procedures that it calls; options of Tcl's own commands are not checked;
- a procedure defined in the checked files;
- a procedure defined in one of the --allowed-procs files (the procedures that stand in for
  commands OpenROAD lacks);
- a procedure defined in one of the --sourced files (the sign-off command's SDC helper, which the
  constraints source); or
- a method call on a database object ($obj method), whose method OpenROAD's database has.

Anything else fails, and so does a command whose name the parser can't read as a literal, such as
one taken from a variable or an expanded list.
"""
import argparse
import re
import sys

# Tcl's own commands whose options are not checked against a usage
OPTION_FREE = {"string", "file", "lsort", "lsearch", "regexp", "regsub", "puts", "glob", "switch",
               "info", "array", "dict", "namespace", "return", "unset", "clock", "format", "scan",
               "package", "interp", "exec", "open", "close", "trace", "binary", "chan", "encoding",
               "fconfigure", "read", "gets", "lappend", "set", "list", "join", "split", "concat",
               "incr", "append", "source", "expr", "subst", "error", "throw", "exit", "lindex",
               "llength", "lrange", "lreplace", "linsert", "lassign", "lreverse", "lrepeat", "lset",
               "variable", "global", "upvar", "uplevel", "eval", "catch", "try", "if", "while",
               "for", "foreach", "lmap", "proc", "break", "continue", "after", "time", "apply",
               "flush", "pwd", "cd", "rename", "update", "vwait", "zlib", "tailcall", "yield"}


class ParseError(Exception):
    pass


class Word:
    def __init__(self, kind, text, line, subs):
        self.kind = kind      # 'brace', 'quote' or 'bare'
        self.text = text      # without the outer braces or quotes
        self.line = line
        self.subs = subs      # [(text, line)] of command substitutions in the word
        self.expand = False

    def literal(self):
        """The word's value when it holds no substitution, else None."""
        if self.kind == "brace":
            return self.text
        if self.subs or "$" in self.text:
            return None
        return re.sub(r"\\\n\s*", " ", self.text)


def parse_script(text, line0=1):
    """Split a Tcl script into commands, each a list of Words."""
    commands = []
    i, n, line = 0, len(text), line0
    while i < n:
        # skip blanks, newlines and semicolons between commands
        while i < n and text[i] in " \t\n;\r" or (i + 1 < n and text[i] == "\\" and text[i + 1] == "\n"):
            if text[i] == "\\":
                i += 1
            if text[i] == "\n":
                line += 1
            i += 1
        if i >= n:
            break
        if text[i] == "#":
            while i < n and text[i] != "\n":
                if text[i] == "\\" and i + 1 < n:
                    if text[i + 1] == "\n":
                        line += 1
                    i += 1
                i += 1
            continue
        words = []
        while i < n and text[i] not in "\n;":
            if text[i] in " \t\r":
                i += 1
                continue
            if text[i] == "\\" and i + 1 < n and text[i + 1] == "\n":
                i += 2
                line += 1
                continue
            expand = False
            if text.startswith("{*}", i) and i + 3 < n and text[i + 3] not in " \t\n;":
                expand = True
                i += 3
            start_line = line
            if text[i] == "{":
                depth, j = 1, i + 1
                while j < n and depth:
                    c = text[j]
                    if c == "\\":
                        if j + 1 < n and text[j + 1] == "\n":
                            line += 1
                        j += 2
                        continue
                    if c == "{":
                        depth += 1
                    elif c == "}":
                        depth -= 1
                    elif c == "\n":
                        line += 1
                    j += 1
                if depth:
                    raise ParseError(f"line {start_line}: unbalanced braces")
                word = Word("brace", text[i + 1:j - 1], start_line, [])
                i = j
            elif text[i] == '"':
                j, subs = i + 1, []
                while j < n and text[j] != '"':
                    if text[j] == "\\":
                        if j + 1 < n and text[j + 1] == "\n":
                            line += 1
                        j += 2
                        continue
                    if text[j] == "[":
                        j, line = read_bracket(text, j, line, subs)
                        continue
                    if text[j] == "\n":
                        line += 1
                    j += 1
                if j >= n:
                    raise ParseError(f"line {start_line}: unbalanced quotes")
                word = Word("quote", text[i + 1:j], start_line, subs)
                i = j + 1
            else:
                j, subs = i, []
                while j < n and text[j] not in " \t\r\n;":
                    if text[j] == "\\":
                        if j + 1 < n and text[j + 1] == "\n":
                            break
                        j += 2
                        continue
                    if text[j] == "[":
                        j, line = read_bracket(text, j, line, subs)
                        continue
                    if text[j] == "$" and j + 1 < n and text[j + 1] == "{":
                        k = text.find("}", j)
                        if k < 0:
                            raise ParseError(f"line {line}: unclosed variable name")
                        j = k + 1
                        continue
                    if text[j] == "(":
                        # an array index may hold a command substitution or blanks
                        k, depth = j + 1, 1
                        while k < n and depth and text[k] != "\n":
                            if text[k] == "[":
                                k, line = read_bracket(text, k, line, subs)
                                continue
                            if text[k] == "(":
                                depth += 1
                            elif text[k] == ")":
                                depth -= 1
                            k += 1
                        j = k
                        continue
                    j += 1
                word = Word("bare", text[i:j], start_line, subs)
                i = j
            word.expand = expand
            words.append(word)
        if words:
            commands.append(words)
    return commands


def read_bracket(text, j, line, subs):
    """Read a command substitution starting at text[j] == '['; return the index after it."""
    depth, k, start_line = 1, j + 1, line
    while k < len(text) and depth:
        c = text[k]
        if c == "\\":
            if k + 1 < len(text) and text[k + 1] == "\n":
                line += 1
            k += 2
            continue
        if c == "[":
            depth += 1
        elif c == "]":
            depth -= 1
        elif c == "{":
            # braces inside a substitution hide brackets
            bd, m = 1, k + 1
            while m < len(text) and bd:
                if text[m] == "\\":
                    m += 2
                    continue
                if text[m] == "{":
                    bd += 1
                elif text[m] == "}":
                    bd -= 1
                elif text[m] == "\n":
                    line += 1
                m += 1
            k = m
            continue
        elif c == "\n":
            line += 1
        k += 1
    if depth:
        raise ParseError(f"line {start_line}: unbalanced brackets")
    subs.append((text[j + 1:k - 1], start_line))
    return k, line


def expr_subs(word):
    """Command substitutions inside an expression word."""
    if word.kind != "brace":
        return list(word.subs)
    subs = []
    text, j, line = word.text, 0, word.line
    while j < len(text):
        if text[j] == "[":
            j, line = read_bracket(text, j, line, subs)
            continue
        if text[j] == "\n":
            line += 1
        j += 1
    return subs


class Checker:
    def __init__(self, commands, usages, methods, allowed):
        self.commands = commands
        self.usages = usages
        self.methods = methods
        self.allowed = allowed
        self.procs = set()
        self.findings = []
        self.stood_in = []
        self.calls = 0

    def collect_procs(self, script):
        for words in parse_script(script):
            for cmd in self.walk(words):
                if cmd[0].literal() == "proc" and len(cmd) >= 2 and cmd[1].literal():
                    self.procs.add(cmd[1].literal().lstrip(":").split("::")[-1])

    def walk(self, words):
        """Yield this command and every command nested in it."""
        yield words
        for part, line in self.nested(words):
            for cmd in parse_script(part, line):
                yield from self.walk(cmd)

    def nested(self, words):
        """Scripts inside a command: substitutions, and the bodies of control commands."""
        out = []
        for w in words:
            out.extend(w.subs)
        name = words[0].literal()
        args = words[1:]

        def script(w):
            if w.kind == "brace":
                out.append((w.text, w.line))

        def expr(w):
            out.extend(expr_subs(w))

        if name == "if":
            k = 0
            while k < len(args):
                expr(args[k])
                k += 1
                if k < len(args) and args[k].literal() == "then":
                    k += 1
                if k < len(args):
                    script(args[k])
                    k += 1
                if k < len(args) and args[k].literal() == "elseif":
                    k += 1
                    continue
                if k < len(args) and args[k].literal() == "else":
                    k += 1
                    if k < len(args):
                        script(args[k])
                    break
                if k < len(args):
                    script(args[k])  # the implicit else
                    k += 1
        elif name == "while" and len(args) == 2:
            expr(args[0])
            script(args[1])
        elif name == "for" and len(args) == 4:
            script(args[0]); expr(args[1]); script(args[2]); script(args[3])
        elif name in ("foreach", "lmap") and args:
            script(args[-1])
        elif name == "proc" and len(args) == 3:
            script(args[2])
        elif name in ("catch", "time", "eval") and args:
            script(args[0])
        elif name == "try" and args:
            script(args[0])
            k = 1
            while k < len(args):
                key = args[k].literal()
                if key in ("on", "trap") and k + 3 < len(args):
                    script(args[k + 3])
                    k += 4
                elif key == "finally" and k + 1 < len(args):
                    script(args[k + 1])
                    k += 2
                else:
                    k += 1
        elif name == "uplevel" and args:
            script(args[-1])
        elif name == "namespace" and len(args) >= 3 and args[0].literal() == "eval":
            script(args[-1])
        elif name == "dict" and len(args) == 4 and args[0].literal() in ("for", "map"):
            script(args[3])
        elif name == "expr":
            for w in args:
                expr(w)
        elif name == "switch" and args:
            body = args[-1]
            if body.kind == "brace" and len(args) >= 2:
                inner = parse_script(body.text, body.line)
                items = [w for cmd in inner for w in cmd]
                for k in range(1, len(items), 2):
                    if items[k].literal() != "-":
                        script(items[k])
            else:
                k = 0
                while k < len(args) and (args[k].literal() or "").startswith("-"):
                    k += 1
                    if args[k - 1].literal() == "--":
                        break
                for m in range(k + 2, len(args), 2):
                    if args[m].literal() != "-":
                        script(args[m])
        return out

    def check_file(self, path):
        text = open(path).read()
        for words in parse_script(text):
            for cmd in self.walk(words):
                self.check_command(path, cmd)

    def check_command(self, path, cmd):
        self.calls += 1
        head = cmd[0]
        name = head.literal()
        where = f"{path}:{head.line}"
        if name is None:
            object_word = (re.fullmatch(r"\$[A-Za-z_:][\w:]*", head.text)
                           or (len(head.subs) == 1 and head.text == f"[{head.subs[0][0]}]"))
            if head.kind == "bare" and object_word and len(cmd) > 1:
                method = cmd[1].literal()
                if method is None:
                    self.findings.append(f"{where}: method name of {head.text} is not a literal")
                elif method not in self.methods:
                    self.findings.append(f"{where}: method {method} is not a method of OpenROAD's database")
                return
            if head.expand:
                self.findings.append(f"{where}: command from an expanded list ({{*}}{head.text}) can't be checked")
                return
            self.findings.append(f"{where}: command name {head.text} is not a literal")
            return
        bare = name.lstrip(":")
        short = bare.split("::")[-1]
        if bare in self.allowed or short in self.allowed:
            self.stood_in.append(f"{where}: {bare}")
            return
        if bare in self.procs or (short in self.procs and "::" not in bare):
            return
        if bare not in self.commands:
            self.findings.append(f"{where}: command {bare} is not an OpenROAD command")
            return
        if bare in OPTION_FREE:
            return
        options = [w.literal() for w in cmd[1:] if w.kind == "bare" and w.literal()
                   and re.fullmatch(r"-[A-Za-z_][\w-]*", w.literal())]
        if bare not in self.usages:
            if options:
                self.findings.append(f"{where}: {bare} declares no usage in OpenROAD, so its options "
                                     f"{' '.join(options)} can't be checked")
            return
        allowed = self.usages[bare]
        for w in cmd[1:]:
            value = w.literal()
            if w.kind == "bare" and value and re.fullmatch(r"-[A-Za-z_][\w-]*", value) and value not in allowed:
                self.findings.append(f"{where}: {bare} has no option {value} in OpenROAD")


def read_command_list(path):
    commands, usages, bodies, calls, aliases, methods = set(), {}, {}, {}, {}, set()
    for line in open(path):
        kind, _, rest = line.rstrip("\n").partition(" ")
        if kind == "cmd":
            commands.add(rest)
            m = re.fullmatch(r"(?:odb|sta|gpl|grt|rsz|cts|drt|dpl|ppl|pdn|ifp|ord|est)::[A-Za-z0-9]+_(\w+)", rest)
            if m:
                methods.add(m.group(1))
        elif kind == "usage":
            name, _, usage = rest.partition(" ")
            usages[name] = set(re.findall(r"(?<![\w-])-[A-Za-z_][\w-]*", usage))
        elif kind == "body":
            name, _, words = rest.partition(" ")
            bodies[name] = set(words.split())
        elif kind == "alias":
            name, _, origin = rest.partition(" ")
            aliases[name] = origin
        elif kind == "calls":
            name, _, words = rest.partition(" ")
            calls[name] = words.split()
        else:
            raise SystemExit(f"FAIL openroad commands: unreadable line in {path}: {line.strip()}")
    if len(commands) < 1000 or len(usages) < 100:
        raise SystemExit(f"FAIL openroad commands: {path} holds {len(commands)} commands and "
                         f"{len(usages)} usages, too few for an OpenROAD command list")
    # A procedure takes the options that its body names, and those of the procedures in its
    # namespace or the global one that its body calls, to any depth.
    def callees(name):
        space = aliases.get(name, name).rpartition("::")[0]
        for word in calls.get(name, []):
            for candidate in (f"{space}::{word}" if space else word, word.lstrip(":")):
                if candidate in bodies and candidate != name:
                    yield candidate
                    break
    for name in bodies:
        options, seen, todo = set(), {name}, [name]
        while todo:
            current = todo.pop()
            options |= bodies[current]
            for callee in callees(current):
                if callee not in seen:
                    seen.add(callee)
                    todo.append(callee)
        usages.setdefault(name, options)
    for name, origin in aliases.items():
        if origin in usages:
            usages.setdefault(name, usages[origin])
    return commands, usages, methods


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--commands", required=True, help="command list written by scripts/openroad_commands.tcl")
    ap.add_argument("--allowed-procs", action="append", default=[],
                    help="Tcl files whose procedures stand in for commands that OpenROAD lacks")
    ap.add_argument("--sourced", action="append", default=[],
                    help="Tcl files outside the project that the checked files source, for their procedures")
    ap.add_argument("files", nargs="+")
    args = ap.parse_args()

    commands, usages, methods = read_command_list(args.commands)
    allowed = set()
    for path in args.allowed_procs:
        for words in parse_script(open(path).read()):
            if words[0].literal() == "proc" and len(words) > 1 and words[1].literal():
                allowed.add(words[1].literal().lstrip(":"))
                allowed.add(words[1].literal().split("::")[-1])
    if args.allowed_procs and not allowed:
        raise SystemExit("FAIL openroad commands: the stand-in files define no procedure")

    checker = Checker(commands, usages, methods, allowed)
    try:
        for path in args.sourced:
            before = len(checker.procs)
            checker.collect_procs(open(path).read())
            if len(checker.procs) == before:
                raise SystemExit(f"FAIL openroad commands: {path} defines no procedure")
        for path in args.files:
            checker.collect_procs(open(path).read())
        for path in args.files:
            checker.check_file(path)
    except ParseError as err:
        print(f"FAIL openroad commands: {path}: {err}")
        return 1

    for line in checker.stood_in:
        print(f"stand-in {line}")
    for line in checker.findings:
        print(f"FAIL {line}")
    if checker.findings:
        print(f"FAIL openroad commands: {len(checker.findings)} of {checker.calls} commands in "
              f"{len(args.files)} files are not OpenROAD's")
        return 1
    print(f"PASS openroad commands: {checker.calls} commands in {len(args.files)} files, "
          f"{len(checker.stood_in)} of them stand-ins from {' '.join(args.allowed_procs) or 'no file'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
