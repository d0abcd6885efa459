# Own check helpers

import pathlib
import re
import shlex
import subprocess
import sys


class CheckFailure(Exception):
    pass


def say(check, text):
    print(f"{check}: {text}", flush=True)


def require(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailure(f"{what} {path} is missing or empty")
    return path


def run_tool(check, command, arguments, log_path, timeout):
    """Run a tool command line given by make, with more arguments, into a log"""
    words = shlex.split(command) + [str(argument) for argument in arguments]
    if not words:
        raise CheckFailure("no command was given")
    say(check, f"running {words[0]}, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"{words[0]} timed out after {timeout} s, see {log_path}")
    except OSError as error:
        raise CheckFailure(f"{words[0]} could not start: {error}")
    return result.returncode


def finish(check, body):
    """Run a check's body, print its verdict line and exit with its status"""
    try:
        passed, figure = body()
    except CheckFailure as failure:
        print(f"{check} FAIL: {failure}", flush=True)
        sys.exit(1)
    print(f"{check} {'PASS' if passed else 'FAIL'}: {figure}", flush=True)
    sys.exit(0 if passed else 1)


INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|supply0|supply1)\b")


def netlist_instances(path):
    """List (master, instance) of a flat structural netlist, stopping on any statement it cannot read"""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = []
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        if not statement:
            continue
        if DECLARATION.match(statement):
            modules += statement.startswith("module")
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckFailure(f"cannot read the netlist statement '{statement[:80]}' in {path}")
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    if modules != 1:
        raise CheckFailure(f"{path} holds {modules} modules, not one flat module")
    return instances


def kit_netlist(source, copy):
    """Copy a netlist with its LVT and SLVT masters renamed to the kit's RVT models, which have the same function"""
    text = pathlib.Path(source).read_text()
    renamed, count = re.subn(r"^(\s*\w+)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text, flags=re.M)
    if count == 0:
        raise CheckFailure(f"{source} holds no ASAP7 cell")
    pathlib.Path(copy).write_text(renamed)
    return count


def read_setup_paths(path):
    """Read (slack in ps, endpoint, startpoint) of every endpoint, from the router's table or sign-off's"""
    lines = require(path, "setup path table").read_text().splitlines()
    own_table = lines[0].startswith("# setup paths")
    paths = []
    closed = False
    for line in lines[1:] if own_table else lines:
        fields = line.split("\t")
        try:
            if own_table and fields[0] == "setup" and len(fields) == 4:
                paths.append((float(fields[1]), fields[2], fields[3]))
            elif own_table and fields[0] == "end" and len(fields) == 2:
                closed = int(fields[1]) == len(paths)
            elif not own_table and fields[0] == "slack" and len(fields) == 7:
                if fields[1] == "max":
                    paths.append((1000.0 * float(fields[4]), fields[5], fields[6]))
            elif not own_table and fields[0] == "end" and len(fields) == 1:
                closed = True
            elif own_table or fields[0] in ("slack", "end"):
                raise ValueError
        except ValueError:
            raise CheckFailure(f"cannot read the path line '{line[:100]}' in {path}")

    # A table cut short has no closing line
    if not closed:
        raise CheckFailure(f"{path} does not close on its count of endpoints, so its run did not finish")
    if not paths:
        raise CheckFailure(f"{path} holds no setup path")
    if any(not endpoint or not startpoint for _, endpoint, startpoint in paths):
        raise CheckFailure(f"{path} has a path without its endpoint or startpoint")
    return sorted(paths)


def register_of(pin):
    """Name the instance of a pin, or the port itself, without escapes"""
    name = pin.replace("\\", "")
    return name.rsplit("/", 1)[0] if "/" in name else name
