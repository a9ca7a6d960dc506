import argparse
import csv
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

MANIFEST = "manifest.csv"
NOT_BUILT = "not built"

# CONTENT AND CORNER BY KIND
KINDS = {
    "gds": ("GDS, final layout", ""),
    "lef": ("LEF abstract", ""),
    "lib_slow": ("Liberty timing model", "slow: SS, 0.63 V, 100 C"),
    "lib_typ": ("Liberty timing model", "typical: TT, 0.70 V, 25 C"),
    "lib_fast": ("Liberty timing model", "fast: FF, 0.77 V, 0 C"),
    "netlist": ("Verilog netlist, final, without physical-only cells", ""),
    # The kit's extraction rules hold one process corner, so one extraction serves every timing corner.
    "spef": ("SPEF, extracted from the routed database", "slow, typical and fast (one extraction corner)"),
    "sdc_func": ("SDC, written from the routed database", "func"),
    "sdc_scan_shift": ("SDC, written from the routed database", "scan_shift"),
}

NOMINAL_VOLTAGE = {"lib_slow": 0.63, "lib_typ": 0.70, "lib_fast": 0.77}

COLUMNS = ["revision", "file", "content", "corner or mode", "bytes", "sha256", "status",
           "made from", "database", "database date", "commit"]


def checkout_commit(checkout):
    """The checkout's commit, noting uncommitted changes to tracked files, or None."""
    try:
        commit = subprocess.run(["git", "-C", checkout, "rev-parse", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        # Optional locks off, so that reading the state of another checkout writes nothing there
        changes = subprocess.run(["git", "--no-optional-locks", "-C", checkout, "status", "--porcelain",
                                  "--untracked-files=no"], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return None
    return f"{commit} with uncommitted changes" if changes.strip() else commit


def file_date(path):
    path = pathlib.Path(path)
    if not path.is_file():
        return NOT_BUILT
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def first_match(path, pattern):
    expression = re.compile(pattern)
    with open(path, errors="replace") as stream:
        for line in stream:
            found = expression.search(line)
            if found:
                return found
    return None


# CONTENT CHECKS
# A cheap look at each file, so that a view of the wrong level or kind is not listed as this one.
def content_problem(path, kind, level, period):
    if kind == "gds":
        with open(path, "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                return "no GDS header record"
        return None
    if kind == "lef":
        return None if first_match(path, rf"^\s*MACRO\s+{level}\s*$") else f"no MACRO {level}"
    if kind.startswith("lib_"):
        if not first_match(path, rf'^\s*cell\s*\(\s*"?{level}"?\s*\)'):
            return f"no cell {level}"
        found = first_match(path, r"^\s*nom_voltage\s*:\s*([0-9.]+)")
        if not found or float(found.group(1)) != NOMINAL_VOLTAGE[kind]:
            return f"nominal voltage {found.group(1) if found else 'missing'}, not {NOMINAL_VOLTAGE[kind]:.2f}"
        return None
    if kind == "netlist":
        return None if first_match(path, rf"^\s*module\s+{level}\b") else f"no module {level}"
    if kind == "spef":
        with open(path, errors="replace") as stream:
            head = stream.read(4096)
        if not head.startswith("*SPEF"):
            return "no SPEF header"
        return None if re.search(rf'^\*DESIGN\s+"{level}"', head, re.M) else f"design is not {level}"
    if kind.startswith("sdc_"):
        if first_match(path, r"^\s*source\b"):
            return "sources another file"
        found = first_match(path, r"create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)")
        if not found:
            return "no clk_core clock"
        if kind == "sdc_func" and float(found.group(1)) != float(period):
            return f"clk_core at {found.group(1)} ps, not {period} ps"
    return None


def corner_or_mode(path, kind):
    corner = KINDS[kind][1]
    if kind.startswith("sdc_") and path.is_file():
        found = first_match(path, r"create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)")
        if found:
            corner += f", clk_core {found.group(1)} ps"
    return corner


def main():
    parser = argparse.ArgumentParser(description="Write and check the manifest of one revision's hand-off folder.")
    parser.add_argument("--folder", required=True, help="the revision's hand-off folder")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--period", required=True, help="clk_core period (ps) of the revision's functional SDC")
    parser.add_argument("--checkout", default=".", help="the checkout whose commit made the databases")
    parser.add_argument("--database", nargs=2, action="append", default=[], metavar=("LEVEL", "PATH"),
                        help="the source database of a level")
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("PATH", "KIND", "SOURCE"),
                        help="an expected file, relative to the folder, its kind and what it is made from")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    databases = dict(arguments.database)
    commit = checkout_commit(arguments.checkout)
    problems = []
    if commit is None:
        problems.append(f"no git commit readable in {arguments.checkout}")
        commit = "unknown"

    # EXPECTED FILES
    rows = []
    expected = set()
    for name, kind, source in arguments.file:
        if kind not in KINDS:
            parser.error(f"unknown kind {kind}")
        level = pathlib.PurePath(name).parts[0]
        if level not in databases:
            parser.error(f"no database given for level {level}")
        path = folder / name
        expected.add(path)
        size = digest = ""
        if not path.is_file():
            status = NOT_BUILT
        elif path.stat().st_size == 0:
            status = "empty"
        else:
            size = str(path.stat().st_size)
            digest = sha256(path)
            problem = content_problem(path, kind, level, arguments.period)
            status = f"wrong content: {problem}" if problem else "ok"

        # A file is listed as made from its source only while that source stands and is no newer.
        source_path = pathlib.Path(source)
        made_from = source if source_path.is_file() else f"{source} ({NOT_BUILT})"
        if status == "ok" and not source_path.is_file():
            status = f"source {NOT_BUILT}"
        elif status == "ok" and source_path.stat().st_mtime > path.stat().st_mtime:
            status = "older than its source"

        # Views and layout files are written from the database or after it. One that predates it
        # belongs to an earlier layout, such as partition views left from a previous routing.
        database = pathlib.Path(databases[level])
        if (status == "ok" and not kind.startswith("sdc_") and database.is_file()
                and source_path.stat().st_mtime < database.stat().st_mtime):
            status = "made from an older database"

        # An SDC is made from the flow's SDC and written from the database, so it is held to the
        # database's date itself.
        if (status == "ok" and kind.startswith("sdc_") and database.is_file()
                and path.stat().st_mtime < database.stat().st_mtime):
            status = "made from an older database"
        rows.append([arguments.revision, name, KINDS[kind][0], corner_or_mode(path, kind), size, digest, status,
                     made_from, databases[level], file_date(databases[level]), commit])
        if status != "ok":
            problems.append(f"{name}: {status}, from {made_from}")

    # FILES NOBODY ASKED FOR
    # A leftover of an earlier layout or a failed copy would otherwise ship without a description.
    if folder.is_dir():
        for path in sorted(folder.rglob("*")):
            if path.is_file() and path not in expected and path != folder / MANIFEST:
                name = str(path.relative_to(folder))
                rows.append([arguments.revision, name, "not part of the hand-off", "", str(path.stat().st_size),
                             sha256(path), "unexpected", "", "", "", commit])
                problems.append(f"{name}: unexpected file")

    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / MANIFEST, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(COLUMNS)
        writer.writerows(rows)

    for problem in problems:
        print(f"manifest: {problem}")
    if problems:
        print(f"manifest: FAIL, {arguments.revision}, problems: {len(problems)}, {folder / MANIFEST}")
        return 1
    print(f"manifest: PASS, {arguments.revision}, {len(rows)} files, commit {commit}, {folder / MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
