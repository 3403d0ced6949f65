# Layout check helpers

import os
import re
import sys

import odb

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = 0

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def miss(self, text):
        self.misses += 1
        self.say(f"FAIL {text}")

    def stop(self, text):
        self.say(f"FAIL {text}")
        sys.exit(1)

    def finish(self):
        if self.misses:
            self.say("FAIL")
            sys.exit(1)
        self.say("PASS")
        sys.exit(0)

    def read_block(self, path, design):
        if not os.path.isfile(path):
            self.stop(f"no database at {path}")
        self.say(f"reading {path}")
        database = odb.dbDatabase.create()
        try:
            odb.read_db(database, path)
        except Exception as error:
            self.stop(f"{path} cannot be read: {error}")
        chip = database.getChip()
        block = chip.getBlock() if chip else None
        if block is None:
            self.stop(f"{path} holds no design")
        if block.getName() != design:
            self.stop(f"{path} holds {block.getName()}, not {design}")
        if os.path.basename(path) != "6_final.odb":
            self.say("note: not the final database, so the figure is not the delivered one")
        return block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def is_tap(master):
    return master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL")


def is_physical(master):
    return master.getType().startswith(PHYSICAL_TYPES) or master.getName().startswith(PHYSICAL_NAMES)


def slices(block):
    found = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"u_slice_(\d+)", inst.getName())
        if match:
            found[int(match.group(1))] = inst
    return found
