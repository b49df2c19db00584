# ============================================================================
# session.py  --  router sessions and verdicts of the view checks
# ============================================================================

import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "func_175mhz", "shift"]


def verdict(check, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}: views/{check}: {text}")
    sys.exit(0 if passed else 1)


def router_command(check):
    command = os.environ.get("CHECK_PNR_CMD")
    if not command:
        verdict(check, False, "CHECK_PNR_CMD is not set (run through make)")
    return shlex.split(command)


def run(check, script, env, log):
    """Runs one router session and returns its log text; a failed run ends the check."""
    with open(log, "w") as out:
        result = subprocess.run(router_command(check) + [os.path.join(HERE, script)],
                                env=dict(os.environ, **env), stdout=out, stderr=subprocess.STDOUT)
    with open(log) as text:
        content = text.read()
    if result.returncode != 0:
        verdict(check, False, f"{script} ended with {result.returncode}, see {log}")
    return content


def need(check, paths):
    for path in paths:
        if not os.path.exists(path):
            verdict(check, False, f"missing {path}")
