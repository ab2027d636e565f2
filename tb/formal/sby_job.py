"""Writes a SymbiYosys job for files already in its folder, runs it, and returns its verdict."""
import re
import subprocess


def run(folder, top, mode, depth, package, files, defines="", timeout=3600):
    sources = " ".join(files)
    listed = "\n".join(files)
    (folder / "proof.sby").write_text(f"""[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_slang --top {top} --ignore-timing{defines} {package} {sources}
prep -top {top}
async2sync
memory_map
setundef -zero -init
opt_clean

[files]
{listed}
""")
    try:
        done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                              timeout=timeout)
    except subprocess.TimeoutExpired:
        return "time-out"
    (folder / "sby.log").write_text(done.stdout + done.stderr)
    verdict = re.findall(r"DONE \((\w+), rc=\d+\)", done.stdout)
    return verdict[-1] if verdict else f"no verdict (exit {done.returncode})"
