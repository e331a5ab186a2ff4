"""Build and run SystemVerilog testbenches from pytest."""
import contextlib
import fcntl
import hashlib
import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "sim"
LINT_CONFIG = ROOT / "rtl" / "common" / "lint.vlt"


class SimError(AssertionError):
    pass


def rtl_files(*folders):
    files = []
    for folder in folders:
        files += sorted((ROOT / folder).rglob("*.sv"))
    return files


def package_files():
    return [ROOT / "rtl" / "gen" / "regmap_pkg.sv"]


def ecp5_models():
    return sorted((ROOT / "sim" / "ecp5").glob("*.sv")) + sorted((ROOT / "sim" / "ecp5").glob("*.v"))


def _digest(paths, extra):
    digest = hashlib.sha256(repr(extra).encode())
    for path in paths:
        digest.update(str(path).encode())
        digest.update(pathlib.Path(path).read_bytes())
    return digest.hexdigest()[:16]


@contextlib.contextmanager
def _locked(folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / ".lock", "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        try:
            yield
        finally:
            fcntl.flock(handle, fcntl.LOCK_UN)


def _require(tool):
    if shutil.which(tool) is None:
        raise SimError(f"{tool} is not installed")


def verilator_build(name, top, sources, defines=(), params=None, includes=(), flags=(), timeout=900):
    """Compile with Verilator --binary --timing; rebuilds only when a source's content changes."""
    _require("verilator")
    sources = [pathlib.Path(s) for s in sources]
    for source in sources:
        if not source.exists():
            raise SimError(f"missing source {source}")
    params = params or {}
    key = _digest(sources, (top, tuple(defines), sorted(params.items()), tuple(includes), tuple(flags)))
    out = BUILD / name / key
    binary = out / f"V{top}"
    with _locked(out):
        if (out / "built").exists():
            return binary
        return _verilate(out, binary, top, sources, defines, params, includes, flags, timeout)


def _verilate(out, binary, top, sources, defines, params, includes, flags, timeout):
    cmd = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", top,
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
           "--Mdir", str(out), "-o", f"V{top}", "-O2", "-CFLAGS", "-O1"]
    cmd += [f"-D{d}" for d in defines]
    cmd += [f"-G{k}={v}" for k, v in params.items()]
    cmd += [f"-I{i}" for i in includes]
    cmd += list(flags)
    cmd += [str(s) for s in sources]
    result = subprocess.run(cmd, cwd=out, capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or not binary.exists():
        (out / "build.log").write_text(result.stdout + result.stderr)
        raise SimError(f"verilator build in {out} failed:\n{result.stderr[-6000:]}")
    (out / "built").write_text("")
    return binary


def icarus_build(name, top, sources, defines=(), params=None, includes=(), timeout=600):
    _require("iverilog")
    sources = [pathlib.Path(s) for s in sources]
    params = params or {}
    key = _digest(sources, (top, tuple(defines), sorted(params.items()), tuple(includes), "icarus"))
    out = BUILD / name / key
    image = out / f"{top}.vvp"
    with _locked(out):
        if (out / "built").exists():
            return image
        return _icarus(out, image, top, sources, defines, params, includes, timeout)


def _icarus(out, image, top, sources, defines, params, includes, timeout):
    cmd = ["iverilog", "-g2012", "-s", top, "-o", str(image)]
    cmd += [f"-D{d}" for d in defines]
    cmd += [f"-P{top}.{k}={v}" for k, v in params.items()]
    cmd += [f"-I{i}" for i in includes]
    cmd += [str(s) for s in sources]
    result = subprocess.run(cmd, capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or not image.exists():
        raise SimError(f"iverilog build in {out} failed:\n{result.stderr[-6000:]}")
    (out / "built").write_text("")
    return image


def run(binary, plusargs=(), cwd=None, timeout=900, icarus=False):
    """Run a testbench; it passes only if it prints 'TEST PASSED' and no 'ERROR' or 'FAIL' line."""
    cmd = ["vvp", "-n", str(binary)] if icarus else [str(binary)]
    cmd += [f"+{p}" for p in plusargs]
    try:
        result = subprocess.run(cmd, cwd=cwd or pathlib.Path(binary).parent, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        raise SimError(f"{binary} timed out after {timeout} s") from error
    text = result.stdout + result.stderr
    bad = [l for l in text.splitlines() if l.startswith(("ERROR", "FAIL", "%Error", "%Fatal"))]
    if result.returncode != 0 or bad or "TEST PASSED" not in text:
        raise SimError(f"{binary} failed (exit {result.returncode}):\n" + "\n".join(bad[:40])
                       + "\n--- tail ---\n" + text[-4000:])
    return text


def workdir(name):
    path = BUILD / "run" / name / str(os.getpid())
    path.mkdir(parents=True, exist_ok=True)
    return path


def planted_copy(source, old, new, name):
    """a copy of one source with one line changed, for a check that must fail on it"""
    source = pathlib.Path(source)
    text = source.read_text()
    if text.count(old) != 1:
        raise SimError(f"the text to change is found {text.count(old)} times in {source}")
    path = BUILD / "planted" / name / source.name
    path.parent.mkdir(parents=True, exist_ok=True)
    changed = text.replace(old, new)
    if not path.exists() or path.read_text() != changed:
        path.write_text(changed)
    return path
