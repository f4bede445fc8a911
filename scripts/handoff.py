# Hand-off folder and its manifest

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_files  # noqa: E402

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture", "bist"]


def key_of(path):
    """The hash that a stage's key file holds."""
    with open(path) as file:
        words = file.read().split()
    if not words:
        raise view_files.ViewError(f"{path} is empty")
    return words[0]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of every level and list them.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--stage", default="eco")
    args = parser.parse_args()

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True, check=True).stdout.strip()
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        path = os.path.join(args.out, name)
        if os.path.isdir(path) and not os.path.islink(path):
            shutil.rmtree(path)
        else:
            os.remove(path)
    rows = []

    for level in args.levels:
        build = os.path.join(args.build, level)
        database = os.path.join(build, f"{args.stage}.odb")
        layout_key = key_of(os.path.join(build, f"{args.stage}.key"))
        views_key = key_of(os.path.join(build, "views.key"))
        sdc_key = key_of(os.path.join(build, "sdc.key"))
        gds_key = key_of(os.path.join(build, "final.gds.key"))
        views = os.path.join(build, "views")

        # Sources of each hand-off file: view, corner or mode, source, key, name, run
        # The abstract and the netlist are written again in every corner's
        # session, so the last corner's session made them.
        last = os.path.join(build, f"views_{CORNERS[-1]}.log")
        items = [("gds", "", os.path.join(build, "final.gds"), gds_key, f"{level}.gds", "make gds"),
                 ("lef", "", os.path.join(views, f"{level}.lef"), views_key, f"{level}.lef", f"make views, {last}"),
                 ("netlist", "", os.path.join(views, f"{level}.v"), views_key, f"{level}.v", f"make views, {last}")]
        items += [("liberty", corner, os.path.join(views, f"{level}_{corner}.lib"), views_key, f"{level}_{corner}.lib",
                   f"make views, {os.path.join(build, f'views_{corner}.log')}") for corner in CORNERS]
        items += [("spef", corner, os.path.join(views, f"{level}_{corner}.spef"), views_key, f"{level}_{corner}.spef",
                   f"make views, {os.path.join(build, f'views_{corner}.log')}") for corner in CORNERS]
        items += [("sdc", mode, os.path.join(build, "sdc", f"{level}_{mode}.sdc"), sdc_key, f"{level}_{mode}.sdc",
                   f"make views, {os.path.join(build, 'sdc', f'{level}_{mode}.log')}") for mode in MODES]

        for view, setting, source, key, name, run in items:
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                raise view_files.ViewError(f"{source} is missing or empty")
            target = os.path.join(args.out, name)
            if view == "lef":
                # The abstract gets the keep-out opened and the taps named
                status = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "handoff_lef.py"), level,
                                         source, os.path.join(build, f"{args.stage}.def"), target,
                                         "--signoff", os.path.join("signoff", f"{level}.toml")])
                if status.returncode != 0:
                    raise view_files.ViewError(f"the hand-off abstract of {level} was not written")
            else:
                shutil.copyfile(source, target)
            source_database = os.path.join(build, f"{args.stage}.def") if view == "gds" else database
            rows.append((name, level, view, setting, commit, run, source_database, layout_key, key, digest(target)))
            print(f"handoff: {target}")

    # Manifest
    manifest = os.path.join(args.out, "MANIFEST")
    with open(manifest, "w") as file:
        file.write("# Hand-off views, written by scripts/handoff.py. Each file came from the final layout in database,\n")
        file.write("# whose stage key is layout_key, by the run named, at the commit given. view_key is the key of the\n")
        file.write("# step that made the file from the layout.\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["file", "level", "view", "corner_or_mode", "commit", "run", "database", "layout_key", "view_key", "sha256"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files listed in {manifest}, commit {commit}")


if __name__ == "__main__":
    try:
        main()
    except (view_files.ViewError, OSError, subprocess.CalledProcessError) as error:
        print(f"handoff: FAIL, {error}")
        sys.exit(1)
