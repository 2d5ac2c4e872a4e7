#!/usr/bin/env python3
"""Handed SDC files that read no variable, environment or file, and run no other command."""

import re
import sys

# Commands of a written SDC, and the object queries that may stand in brackets
COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis",
    "set_timing_derate", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
    "set_clock_gating_check", "set_ideal_network", "set_operating_conditions", "set_wire_load_model",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "list", "all_inputs", "all_outputs", "all_clocks", "all_registers"}
# Named so that the failure says what was found
READERS = {
    "source": "sources a file", "read_sdc": "reads another SDC", "include": "includes a file",
    "open": "opens a file", "exec": "runs a program", "glob": "lists files", "file": "reads the file system",
    "gets": "reads a channel", "read": "reads a channel", "load": "loads a library", "package": "loads a package",
    "socket": "opens a socket", "eval": "evaluates built text", "uplevel": "evaluates built text",
    "interp": "runs another interpreter", "set": "sets a variable", "if": "tests a condition", "expr": "computes",
    "proc": "defines a procedure", "namespace": "defines a namespace", "info": "asks the interpreter",
}


class Fault(Exception):
    pass


def words(text, at):
    """Tcl words of one command from position at, to its end; returns (words, end)."""
    found = []
    word = ""
    started = False
    index = at
    while index < len(text):
        char = text[index]
        if char in " \t":
            if started:
                found.append(word)
                word, started = "", False
            index += 1
        elif char in "\n;":
            break
        elif char == "\\" and index + 1 < len(text) and text[index + 1] == "\n":
            index += 2
            if started:
                found.append(word)
                word, started = "", False
        elif char == "{" and not started:
            depth, end = 1, index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise Fault("unclosed brace")
            word, started = word + text[index + 1:end - 1], True
            index = end
        elif char == "[":
            inner, end = words(text, index + 1)
            if end >= len(text) or text[end] != "]":
                raise Fault("unclosed bracket")
            check_command(inner, nested=True)
            word, started = word + "[" + " ".join(inner) + "]", True
            index = end + 1
        elif char == "]":
            break
        elif char == "$":
            name = re.match(r"\$(\{[^}]*\}|[:\w]+(\([^)]*\))?)", text[index:])
            shown = name.group(0) if name else "$"
            if "env" in shown:
                raise Fault(f"reads an environment variable ({shown})")
            raise Fault(f"reads a variable ({shown})")
        elif char == '"' and not started:
            end = index + 1
            while end < len(text) and text[end] != '"':
                if text[end] == "$":
                    words(text, end)
                if text[end] == "[":
                    inner, end = words(text, end + 1)
                    check_command(inner, nested=True)
                end += 1
            if end >= len(text):
                raise Fault("unclosed quote")
            word, started = word + text[index + 1:end], True
            index = end + 1
        else:
            word, started = word + char, True
            index += 1
    if started:
        found.append(word)
    return found, index


def check_command(command, nested=False):
    if not command:
        return
    name = command[0]
    if name in READERS:
        raise Fault(f"{READERS[name]} ({name})")
    allowed = QUERIES if nested else COMMANDS
    if name not in allowed:
        raise Fault(f"runs {name}, which is no {'object query' if nested else 'SDC command'}")


def check_file(path):
    """Faults of one file, as (line, text)."""
    try:
        text = open(path).read()
    except OSError as error:
        return [(0, error.strerror)]
    faults = []
    index = 0
    while index < len(text):
        line = text.count("\n", 0, index) + 1
        rest = text[index:]
        stripped = rest.lstrip(" \t\n;")
        index += len(rest) - len(stripped)
        if index >= len(text):
            break
        line = text.count("\n", 0, index) + 1
        if text[index] == "#":
            end = text.find("\n", index)
            index = len(text) if end < 0 else end + 1
            continue
        try:
            command, end = words(text, index)
            check_command(command)
        except Fault as fault:
            faults.append((line, str(fault)))
            end = text.find("\n", index)
            end = len(text) if end < 0 else end
        if end < len(text) and text[end] == "]":
            faults.append((line, "stray bracket"))
            end += 1
        index = max(end, index + 1)
    return faults


def main():
    paths = sys.argv[1:]
    if not paths:
        print("FAIL no SDC file given")
        sys.exit(1)
    failed = 0
    for path in paths:
        faults = check_file(path)
        for line, text in faults:
            print(f"FAIL {path}:{line}: {text}")
        if faults:
            failed += 1
    if failed:
        print(f"{failed} of {len(paths)} SDC files read outside themselves or run other commands")
        sys.exit(1)
    print(f"PASS {len(paths)} SDC files read no variable, environment or file")


if __name__ == "__main__":
    main()
