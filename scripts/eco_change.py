import os
import re

# A change file as the metal-only stage reads it, one connection a line, each pin as INSTANCE/PIN,
# and "#" comments: "move LOAD TO", "move_loads FROM TO", "tap INPUT DRIVER", "drive LOAD OUTPUT",
# "clock CLOCK LEAF" and "clear CLEAR NODE DOMAIN". Each but move_loads connects its first pin, an
# input, to the net of its second, an output.
COMMANDS = {"move": 3, "move_loads": 3, "tap": 3, "drive": 3, "clock": 3, "clear": 4}


class ChangeError(Exception):
    pass


def split_pin(text, number):
    slash = text.rfind("/")
    if slash < 1 or slash == len(text) - 1:
        raise ChangeError(f"line {number}: {text} is not INSTANCE/PIN")
    return text[:slash], text[slash + 1:]


def read_change(path):
    """Lines of a change file as (line number, command, (instance, pin) moved, (instance, pin) target)."""
    if not os.path.exists(path):
        raise ChangeError(f"{path} not found")
    edits = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] not in COMMANDS or len(fields) != COMMANDS[fields[0]]:
                raise ChangeError(f"{path}:{number}: line does not parse: {line.strip()}")
            edits.append((number, fields[0], split_pin(fields[1], number), split_pin(fields[2], number)))
    if not edits:
        raise ChangeError(f"{path} holds no connection")
    return edits


def moved_pins(edits, pins):
    """Inputs of the given pin names that a line connects, (instance, pin), with the output that each
    now takes."""
    return {moved: target for _, command, moved, target in edits if command != "move_loads" and moved[1] in pins}


def plain(name):
    return re.sub(r"\\", "", name)
