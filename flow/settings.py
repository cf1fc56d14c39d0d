"""The flow's settings as Python values, read by sourcing flow/settings.tcl in tclsh."""
import json
import os
import subprocess

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")

DUMP = r"""
package require json::write
source [lindex $argv 0]
set fields {}
foreach name [lsort [info vars]] {
  if {[string match tcl_* $name] || $name in {argv argc argv0 env errorInfo errorCode auto_path fields}} continue
  if {[array exists $name]} continue
  lappend fields $name [json::write string [set $name]]
}
puts [json::write object {*}$fields]
"""


def read_settings(path=SETTINGS):
    """Every scalar variable of the settings file, as strings."""
    result = subprocess.run(["tclsh", "-", path], input=DUMP.replace("[lindex $argv 0]", "{" + path + "}"),
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def tcl_list(text):
    """A plain Tcl list of words without nested braces."""
    return text.replace("{", " ").replace("}", " ").split()


def tcl_dict(text):
    words = tcl_list(text)
    return dict(zip(words[::2], words[1::2]))
