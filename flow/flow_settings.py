# Flow settings for the Python stages

import os
import re

from openroad import Design, Tech


class Flow:
    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.tcl("source flow/settings.tcl")
        self.tcl("set_thread_count $threads")
        self.flow_dir = self.tcl("set flow_dir")
        self.failures = 0

    def tcl(self, command):
        return self.design.evalTclString(command)

    def value(self, name):
        return self.tcl(f"set {name}")

    def number(self, name):
        return float(self.value(name))

    def words(self, command):
        return self.tcl(f"join [{command}] {{ }}").split()

    def field(self, dictionary, key, name):
        return self.tcl(f"dict get ${dictionary} {key} {name}")

    def keys(self, dictionary):
        return self.words(f"dict keys ${dictionary}")

    @property
    def block(self):
        return self.design.getBlock()

    def dbu(self, microns):
        return int(round(microns * self.block.getDbUnitsPerMicron()))

    def microns(self, dbu):
        return dbu / self.block.getDbUnitsPerMicron()

    def fail(self, message):
        print(f"ERROR: {message}")
        self.failures += 1

    def finish(self, stage):
        if self.failures:
            print(f"{stage}: {self.failures} failure(s)", flush=True)
            os._exit(1)
        print(f"{stage}: done")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
