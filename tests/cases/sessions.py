# ==================================================================
# sessions.py
# Ending a solver's whole process session
# ==================================================================
"""Solver engines run in process groups of their own, so a time-out ends
every process of the session that the tool was started in."""

import os
import signal


def stop_session(session):
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            if int(fields[3]) == session:
                os.kill(int(entry), signal.SIGKILL)
        except (OSError, IndexError, ValueError):
            pass
