"""Write the ECO's design description from the patched copy of the sources.

Sign-off reads every path from the project's root, so each file of the copy's
designs/LEVEL.json (check_partition unless a level is named) is given with the copy's
folder in front, and each bench run reads its cases from the copy.

Usage: python3 flow/eco_design.py TREE OUT_JSON [LEVEL]
"""
import json
import sys
from pathlib import Path


def main():
    tree, out = Path(sys.argv[1]), Path(sys.argv[2])
    level = sys.argv[3] if len(sys.argv) > 3 else "check_partition"
    design = json.loads((tree / "designs" / f"{level}.json").read_text())

    def moved(path):
        if not (tree / path.split("*")[0]).exists() and "*" not in path:
            raise SystemExit(f"eco_design: {path} is not in {tree}")
        return f"{tree}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{arguments} +cases={tree}/tests/cases" for arguments in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {out}")


if __name__ == "__main__":
    main()
