# BANNU-GPM own check helpers

import os
import subprocess
import threading


def run(command, log_path, timeout, echo_prefix=None, env=None):
    """Run a command into a log, echoing lines that start with echo_prefix; return (exit code or None on time-out, text)."""
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    lines = []
    expired = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env)

        # Kill the run at its time limit
        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line)
            if echo_prefix and line.startswith(echo_prefix):
                print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    if expired.is_set():
        return None, "".join(lines)
    return process.returncode, "".join(lines)


def record(out_dir, check, passed, text):
    """Print and store the check's summary line; return the exit status."""
    verdict = "PASS" if passed else "FAIL"
    line = f"{check:<19} {verdict}  {text}"
    os.makedirs(os.path.join(out_dir, "results"), exist_ok=True)
    with open(os.path.join(out_dir, "results", check + ".txt"), "w") as handle:
        handle.write(line + "\n")
    print(line, flush=True)
    return 0 if passed else 1
