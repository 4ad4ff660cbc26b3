"""Parts that the target scripts share."""

import os
import re
import subprocess
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import free_gate_views  # noqa: E402

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
DEFAULT_PENDING = ROOT / "signoff" / "pending"
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
SRAM_VIEWS = ["fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32", "fakeram_256x128", "fakeram7_256x256"]
STA_TIMEOUT = 3600
# Run-time copies of the kit's sequential views, shared with the hand-off's make rule
GATE_VIEWS = ROOT / "build" / "liberty"
GATE_VIEWS_LOCK = threading.Lock()


class Report(check_floorplan.Report):
    """The floorplan check's report, with each key given whole (lane_skew, ir_split)."""

    def __init__(self, pending_path):
        super().__init__("", check_floorplan.read_pending(pending_path))

    def check(self, key, ok, text):
        # The parent joins level and key with an underscore, so split the key there.
        self.level, _, rest = key.partition("_")
        super().check(rest, ok, f"{key}: {text}" if ok else text)


def add_pending_option(parser):
    parser.add_argument("--pending", default=str(DEFAULT_PENDING),
                        help="open items; rows whose key has no colon name this script's misses")


def lane_instances(top_netlist):
    """Instance names of the lane module in the top's netlist."""
    text = Path(top_netlist).read_text()
    return re.findall(r"^\s*gcr_lane\s+(\S+)\s*\(", text, re.M)


def level_files(level, lane_results, top_results, mode="func"):
    """Netlists, parasitics and constraints of a level; the top is read flat with its lanes."""
    lane = Path(lane_results)
    if level == "lane":
        return {"STA_DESIGN": "gcr_lane", "STA_NETLISTS": [lane / "6_final.v"],
                "STA_SPEF": lane / "6_final.spef", "STA_SDC": ROOT / "constraints" / f"gcr_lane.{mode}.sdc"}
    top = Path(top_results)
    return {"STA_DESIGN": "gcr_top", "STA_NETLISTS": [top / "6_final.v", lane / "6_final.v"],
            "STA_SPEF": top / "6_final.spef", "STA_BLOCK_SPEF": lane / "6_final.spef",
            "STA_SDC": ROOT / "constraints" / f"gcr_top.{mode}.sdc"}


def missing_files(files):
    paths = []
    for value in files.values():
        paths += value if isinstance(value, list) else [value]
    return [str(path) for path in paths if isinstance(path, Path) and not path.is_file()]


def gate_views(corner):
    """Folder of a corner's sequential views whose clock gates pass the clock in shift, as the sign-off's do.
    Copies that are missing or older than the kit's views are written first."""
    with GATE_VIEWS_LOCK:
        for threshold in ("LVT", "RVT", "SLVT"):
            source = LIBRARY_DIR / f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib"
            copy = GATE_VIEWS / source.name
            if copy.is_file() and copy.stat().st_mtime >= source.stat().st_mtime:
                continue
            if free_gate_views.write_copy(source, copy) == 0:
                raise ValueError(f"{source} has no clock gate arc under {free_gate_views.OPEN_CONDITION}")
    return GATE_VIEWS


def run_sta(script, files, corner, log, extra=None):
    """One timer session; returns None when it ran, or the reason it did not."""
    missing = missing_files(files)
    if missing:
        return "missing " + ", ".join(missing)
    try:
        views = gate_views(corner)
    except (OSError, ValueError) as error:
        return f"no sequential views with open clock gates: {error}"
    env = dict(os.environ)
    for name, value in files.items():
        env[name] = " ".join(str(v) for v in value) if isinstance(value, list) else str(value)
    if files["STA_DESIGN"] == "gcr_top":
        blocks = lane_instances(files["STA_NETLISTS"][0])
        if not blocks:
            return f"no gcr_lane instance in {files['STA_NETLISTS'][0]}"
        env["STA_BLOCKS"] = " ".join(blocks)
    env.update({"STA_CORNER": corner, "STA_LIBRARY_DIR": str(LIBRARY_DIR), "STA_GATE_VIEWS": str(views),
                "STA_MACROS": " ".join(SRAM_VIEWS)})
    env.update({name: str(value) for name, value in (extra or {}).items()})
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPTS / script)], env=env,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=STA_TIMEOUT)
        except FileNotFoundError:
            return "the timer sta is not installed"
        except subprocess.TimeoutExpired:
            return f"the timer ran past {STA_TIMEOUT} s, see {log}"
    text = Path(log).read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|ERROR)\b", line)]
    if result.returncode != 0 or errors:
        return f"the timer failed (exit {result.returncode}" + (f", {errors[0]}" if errors else "") + f"), see {log}"
    return None
