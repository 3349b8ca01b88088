#!/usr/bin/env python3
# =============================================================================
# release_manifest.py  --  digests of the layouts of earlier releases
# =============================================================================
"""Write, check or selftest the manifest of the released layouts.

    release_manifest.py write --build DIR --source TEXT --out MANIFEST
    release_manifest.py check --build DIR MANIFEST
    release_manifest.py selftest --build DIR --work DIR MANIFEST

Paths in the manifest start with build/, which --build names.
"""

import argparse
import hashlib
import os
import shutil
import struct
import subprocess
import sys
import textwrap

# -----------------------------------------------------------------------------
# Released layouts
# -----------------------------------------------------------------------------

# Release, configuration, final folder, results of the signed-off flow
# variant and the folder that holds the netlist. The final folder holds the
# DEF and GDS that sign-off reads, and was copied from those results, which
# hold the SPEF and SDC.
LAYOUTS = [
    ("1.0", "irc_slice",          "irc_slice/final",          "irc_slice/results/asap7/irc_slice/eco",            "results"),
    ("1.0", "irc_top",            "irc_top/final",            "irc_top/results/asap7/irc_top/eco",                "results"),
    ("1.1", "irc_top-eco",        "irc_top-eco/final",        "irc_top/results/asap7/irc_top/eco11",              "final"),
    ("2.0", "irc_slice-dual",     "dual/irc_slice/final",     "dual/irc_slice/results/asap7/irc_slice/eco",       "results"),
    ("2.0", "irc_top-dual",       "dual/irc_top/final",       "dual/irc_top/results/asap7/irc_top/eco",           "results"),
    ("2.1", "irc_slice-dual-eco", "dual-eco/irc_slice/final", "dual-eco/irc_slice/results/asap7/irc_slice/eco21", "final"),
    ("2.1", "irc_top-dual-eco",   "dual-eco/irc_top/final",   "dual-eco/irc_top/results/asap7/irc_top/eco21",     "final"),
]

KINDS = ("def", "netlist", "spef", "sdc", "gds")


def expected_lines():
    """(release, configuration, kind, path) of every file, path from the project root"""
    entries = []
    for release, configuration, final, results, netlist in LAYOUTS:
        design = configuration.split("-")[0]
        files = {
            "def": "%s/%s.def" % (final, design),
            "netlist": "%s/%s.v" % (final, design) if netlist == "final" else "%s/6_final.v" % results,
            "spef": "%s/6_final.spef" % results,
            "sdc": "%s/6_final.sdc" % results,
            "gds": "%s/%s.gds" % (final, design),
        }
        for kind in KINDS:
            entries.append((release, configuration, kind, "build/" + files[kind]))
    return entries


# -----------------------------------------------------------------------------
# Digests
# -----------------------------------------------------------------------------

GDS_HEADER = 0x0002
GDS_BGNLIB = 0x0102
GDS_BGNSTR = 0x0502
GDS_ENDLIB = 0x0400
GDS_XY     = 0x1003
DATE_BYTES = 24


class LayoutError(Exception):
    pass


def date_records(data, path):
    """Offsets of the date shorts of every BGNLIB and BGNSTR record"""
    offsets = []
    position = 0
    first = True
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise LayoutError("%s: record of %d bytes at byte %d does not fit" % (path, length, position))
        if first and record != GDS_HEADER:
            raise LayoutError("%s: no GDS HEADER record at the start" % path)
        first = False
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 4 + DATE_BYTES:
                raise LayoutError("%s: date record of %d bytes at byte %d" % (path, length, position))
            offsets.append(position + 4)
        position += length
        if record == GDS_ENDLIB:
            return offsets
    raise LayoutError("%s: no ENDLIB record" % path)


def gds_digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    for offset in date_records(data, path):
        data[offset:offset + DATE_BYTES] = bytes(DATE_BYTES)
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    sha256 = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha256.update(block)
    return sha256.hexdigest()


def digest(kind, path):
    return gds_digest(path) if kind == "gds" else file_digest(path)


def local_path(build, path):
    return os.path.join(build, path[len("build/"):])


# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

def write(arguments):
    rows = []
    missing = []
    for release, configuration, kind, path in expected_lines():
        local = local_path(arguments.build, path)
        if not os.path.isfile(local):
            missing.append(path)
            continue
        rows.append("%-8s %-19s %-8s %s  %s" % (release, configuration, kind, digest(kind, local), path))
    if missing:
        for path in missing:
            print("missing file   %s" % path)
        print("release manifest: FAIL, %d files missing, nothing written" % len(missing))
        return 1

    header = [
        "# " + "=" * 77,
        "# manifest.sha256  --  generated digests of the released layouts",
        "# " + "=" * 77,
        "# Generated by scripts/release_manifest.py (make release-manifest); never edit it.",
    ] + ["# " + line for line in textwrap.wrap("Build: " + arguments.source, 75)] + [
        "# A GDS digest is taken with the 12 date shorts of every BGNLIB and BGNSTR",
        "# record set to zero; every other digest is that of the whole file. A line",
        "# holds the release, configuration, kind of file, SHA-256 and file.",
    ]
    with open(arguments.out + ".new", "w") as handle:
        handle.write("\n".join(header + rows) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    print("release manifest: %d files of releases %s written to %s" % (
        len(rows), ", ".join(sorted({line[0] for line in expected_lines()})), arguments.out))
    return 0


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def read_manifest(path):
    """{file: (release, configuration, kind, digest)}, and the faults of its lines"""
    entries = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5 or len(fields[3]) != 64 or fields[2] not in KINDS:
                faults.append("unparsed line   %s:%d: %s" % (path, number, text))
                continue
            release, configuration, kind, value, name = fields
            if name in entries:
                faults.append("repeated line   %s:%d: %s" % (path, number, name))
                continue
            entries[name] = (release, configuration, kind, value)
    return entries, faults


def check(arguments):
    if not os.path.isfile(arguments.manifest):
        print("release manifest: FAIL, %s is missing" % arguments.manifest)
        return 1
    entries, faults = read_manifest(arguments.manifest)
    expected = {path: (release, configuration, kind) for release, configuration, kind, path in expected_lines()}

    for path in sorted(set(entries) - set(expected)):
        faults.append("extra line      %s" % path)
    equal = 0
    for release, configuration, kind, path in expected_lines():
        if path not in entries:
            faults.append("missing line    %s" % path)
            continue
        if entries[path][:3] != (release, configuration, kind):
            faults.append("wrong line      %s: %s in the manifest, %s %s %s expected" % (
                path, " ".join(entries[path][:3]), release, configuration, kind))
            continue
        local = local_path(arguments.build, path)
        if not os.path.isfile(local):
            faults.append("missing file    %s" % path)
            continue
        try:
            value = digest(kind, local)
        except LayoutError as error:
            faults.append("unreadable GDS  %s" % error)
            continue
        if value != entries[path][3]:
            faults.append("changed         %s" % path)
        else:
            equal += 1

    for fault in faults:
        print(fault)
    if faults:
        print("release manifest: FAIL, %d fault%s, %d of %d files as in %s" % (
            len(faults), "" if len(faults) == 1 else "s", equal, len(expected), arguments.manifest))
        return 1
    print("release manifest: PASS, %d files of releases %s as in %s (build %s)" % (
        equal, ", ".join(sorted({line[0] for line in expected_lines()})), arguments.manifest, arguments.build))
    return 0


# -----------------------------------------------------------------------------
# Selftest
# -----------------------------------------------------------------------------

# The tree of the selftest links every file of the build but the GDS below,
# which is a copy that each case changes.
SELFTEST_GDS = "build/irc_slice/final/irc_slice.gds"


def run_check(build, manifest, log):
    result = subprocess.run([sys.executable, os.path.abspath(__file__), "check", "--build", build, manifest],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


def first_content_byte(data):
    """Offset of the last coordinate byte of the first XY record, outside every date"""
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if record == GDS_XY and length > 4:
            return position + length - 1
        position += length
    raise LayoutError("%s: no XY record" % SELFTEST_GDS)


def selftest(arguments):
    work = os.path.abspath(arguments.work)
    tree = os.path.join(work, "build")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for _, _, _, path in expected_lines():
        source = os.path.abspath(local_path(arguments.build, path))
        target = local_path(tree, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if path == SELFTEST_GDS:
            shutil.copyfile(source, target)
        else:
            os.symlink(source, target)
    copy = local_path(tree, SELFTEST_GDS)
    with open(copy, "rb") as handle:
        original = bytearray(handle.read())
    content = first_content_byte(original)
    date = date_records(original, copy)[1]

    def patched(offset):
        data = bytearray(original)
        data[offset] ^= 0x01
        with open(copy, "wb") as handle:
            handle.write(data)

    def manifest_without(text):
        name = os.path.join(work, "manifest.sha256")
        with open(arguments.manifest) as handle:
            lines = [line for line in handle if not line.rstrip().endswith(text)]
        with open(name, "w") as handle:
            handle.writelines(lines)
        return name

    def manifest_with(line):
        name = os.path.join(work, "manifest.sha256")
        shutil.copyfile(arguments.manifest, name)
        with open(name, "a") as handle:
            handle.write(line + "\n")
        return name

    # name, change, manifest, expected exit, expected fault
    cases = [
        ("as built", lambda: None, lambda: arguments.manifest, 0, None),
        ("one byte of an XY record of the GDS copy", lambda: patched(content), lambda: arguments.manifest,
         1, "changed         " + SELFTEST_GDS),
        ("one date short of a BGNSTR record of the GDS copy", lambda: patched(date), lambda: arguments.manifest,
         0, None),
        ("the SDC line of irc_top-dual dropped", lambda: None,
         lambda: manifest_without("build/dual/irc_top/results/asap7/irc_top/eco/6_final.sdc"),
         1, "missing line    build/dual/irc_top/results/asap7/irc_top/eco/6_final.sdc"),
        ("a line for a file of no release", lambda: None,
         lambda: manifest_with("2.1      irc_top-dual-eco    sdc      %s  build/dual-eco/irc_top/final/irc_top.sdc"
                               % ("0" * 64)),
         1, "extra line      build/dual-eco/irc_top/final/irc_top.sdc"),
        ("the 1.1 netlist removed", lambda: os.remove(local_path(tree, "build/irc_top-eco/final/irc_top.v")),
         lambda: arguments.manifest, 1, "missing file    build/irc_top-eco/final/irc_top.v"),
    ]

    failed = 0
    for number, (name, change, manifest, exit_code, fault) in enumerate(cases, 1):
        with open(copy, "wb") as handle:
            handle.write(original)
        change()
        log = os.path.join(work, "case%d.log" % number)
        code, lines = run_check(tree, manifest(), log)
        faults = [line for line in lines if not line.startswith("release manifest:")]
        if fault is None:
            good = code == 0 and not faults
        else:
            good = code == exit_code and faults == [fault]
        verdict = "fails" if code else "passes"
        print("%-52s check %s (exit %d)%s" % (name, verdict, code, "" if good else ", NOT AS EXPECTED, see " + log))
        for line in faults:
            print("    " + line)
        failed += not good
    if failed:
        print("release manifest selftest: FAIL, %d of %d cases not as expected" % (failed, len(cases)))
        return 1
    print("release manifest selftest: PASS, the check fails on the changed GDS copy and on each bad manifest")
    return 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    write_mode = modes.add_parser("write")
    write_mode.add_argument("--build", required=True)
    write_mode.add_argument("--source", required=True)
    write_mode.add_argument("--out", required=True)
    check_mode = modes.add_parser("check")
    check_mode.add_argument("--build", required=True)
    check_mode.add_argument("manifest")
    selftest_mode = modes.add_parser("selftest")
    selftest_mode.add_argument("--build", required=True)
    selftest_mode.add_argument("--work", required=True)
    selftest_mode.add_argument("manifest")
    arguments = parser.parse_args()
    try:
        return {"write": write, "check": check, "selftest": selftest}[arguments.mode](arguments)
    except LayoutError as error:
        print("release manifest: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
