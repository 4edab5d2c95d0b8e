import glob
import json
import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THRESHOLDS = ("R", "L", "SL")
BLOCK = re.compile(r"(?s)(?:`timescale[^\n]*\n)?(?:`celldefine\n)?(module|primitive)\s+(\w+).*?"
                   r"(?:endmodule|endprimitive)(?:\n`endcelldefine)?")


def project_path(*parts):
    return os.path.join(ROOT, *parts)


def rtl_files(source=None):
    if source is None:
        with open(project_path("design.json")) as handle:
            design = json.load(handle)
        return [project_path(name) for name in design["files"]]
    return copied_rtl(source)


# A copy's design.json names its files with the folder that the copy was
# written to, which need not be where it stands now, so each name is taken
# from its longest tail that exists in the copy.
def copied_rtl(source):
    listing = os.path.join(source, "design.json")
    try:
        with open(listing) as handle:
            names = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise RuntimeError(f"cannot read the file list of {listing}: {error}")
    files = []
    for name in names:
        parts = os.path.normpath(name).split(os.sep)
        found = [os.path.join(source, *parts[start:]) for start in range(len(parts))
                 if parts[start] and os.path.isfile(os.path.join(source, *parts[start:]))]
        if not found:
            raise RuntimeError(f"{listing} names {name}, which is not in {source}")
        files.append(os.path.abspath(found[0]))
    return files


def macro_models():
    return sorted(glob.glob(project_path("sim", "macros", "*.v")))


def own_cells():
    return sorted(glob.glob(project_path("sim", "cells", "*.v")))


# The kit has RVT models only, so each is written again under its LVT and
# SLVT names. A cell that sim/cells models is left out: the kit's clock gate
# closes its latch a delta after the clock edge and can pass an enable that
# changes on that edge.
def kit_cells(platform, path):
    folder = os.path.join(platform, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + glob.glob(os.path.join(folder, "empty.v"))
    if not sources:
        raise RuntimeError(f"no cell models under {folder}")
    skipped = {os.path.splitext(os.path.basename(name))[0] for name in own_cells()}
    written, blocks = set(), []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.groups()
            if kind == "primitive":
                if name not in written:
                    written.add(name)
                    blocks.append(match.group(0))
                continue
            for vt in THRESHOLDS:
                renamed = re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{vt}", name)
                if renamed not in skipped and renamed not in written:
                    written.add(renamed)
                    blocks.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", match.group(0)))
    with open(path, "w") as handle:
        handle.write("\n".join(blocks) + "\n")
    return os.path.abspath(path)


def patched_rtl(patch, work, origin=None):
    source = os.path.join(work, "source")
    shutil.rmtree(source, ignore_errors=True)
    files = []
    for name in rtl_files(origin):
        copy = os.path.join(source, os.path.relpath(name, os.path.abspath(origin or ROOT)))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copy(name, copy)
        files.append(os.path.abspath(copy))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--batch", "-d", source], stdin=handle,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return files


# returns the exit code, or None after a time-out, and the output
def simulate(template, files, top, words, work, log, timeout):
    listing = os.path.abspath(os.path.join(work, f"{top}.f"))
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    command = template.format(files=listing, top=top).split() + words
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        try:
            result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=timeout)
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            handle.write(output)
            return None, output
        handle.write(result.stdout)
    return result.returncode, result.stdout
