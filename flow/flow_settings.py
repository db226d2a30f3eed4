import os
import subprocess

# tclsh sources the settings and prints one variable a line, name and list
# elements separated by tabs, so that Python reads exactly what Tcl reads.
DUMP = r"""
set before [info globals]
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {$name in $before || [array exists ::$name]} continue
    puts [join [concat [list $name] [set ::$name]] "\t"]
}
"""


class Settings:
    def __init__(self, path):
        self.path = path
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP, text=True,
                                capture_output=True)
        if result.returncode != 0:
            raise RuntimeError(f"{path}: {result.stderr.strip()}")
        self.values = {}
        for line in result.stdout.splitlines():
            name, *elements = line.split("\t")
            self.values[name] = elements

    def list(self, name):
        if name not in self.values:
            raise KeyError(f"{self.path} sets no {name}")
        return self.values[name]

    def text(self, name):
        elements = self.list(name)
        if len(elements) != 1:
            raise ValueError(f"{self.path}: {name} is not a single value")
        return elements[0]

    def number(self, name):
        return float(self.text(name))

    def pairs(self, name):
        elements = self.list(name)
        return dict(zip(elements[0::2], elements[1::2]))


def load(root=None):
    root = root or os.getcwd()
    return Settings(os.path.join(root, "flow", "settings.tcl"))
