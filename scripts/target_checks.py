"""Parts that the target scripts share."""

import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
DEFAULT_PENDING = ROOT / "signoff" / "pending"
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
SRAM_VIEWS = ["fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32", "fakeram_256x128", "fakeram7_256x256"]
STA_TIMEOUT = 3600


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


def run_sta(script, files, corner, log, extra=None):
    """One timer session; returns None when it ran, or the reason it did not."""
    missing = missing_files(files)
    if missing:
        return "missing " + ", ".join(missing)
    env = dict(os.environ)
    for name, value in files.items():
        env[name] = " ".join(str(v) for v in value) if isinstance(value, list) else str(value)
    if files["STA_DESIGN"] == "gcr_top":
        blocks = lane_instances(files["STA_NETLISTS"][0])
        if not blocks:
            return f"no gcr_lane instance in {files['STA_NETLISTS'][0]}"
        env["STA_BLOCKS"] = " ".join(blocks)
    env.update({"STA_CORNER": corner, "STA_LIBRARY_DIR": str(LIBRARY_DIR), "STA_MACROS": " ".join(SRAM_VIEWS)})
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
