#!/usr/bin/env python3
"""Every module under the RTL folder is instantiated in the chip's hierarchy."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TOP = "geneseo_trk"
MACROS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]


class CheckError(Exception):
    pass


def liberty_files():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CheckError("PDK_ROOT is not set")
    libs = Path(kit) / "ihp-sg13g2" / "libs.ref"
    files = [libs / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             libs / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    files += [libs / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in MACROS]
    for file in files:
        if not file.is_file():
            raise CheckError(f"missing liberty file {file}")
    return files


def defined_modules(sources):
    modules = {}
    for source in sources:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read_text(), flags=re.S)
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            modules[name] = source.name
    return modules


def elaborated_modules(sources, timeout):
    # slang names each specialized module "name$path", so the part before "$" is the definition
    with tempfile.TemporaryDirectory() as work:
        listing = Path(work) / "modules.txt"
        lines = [f"read_liberty -lib {file}" for file in liberty_files()]
        lines.append("read_slang --keep-hierarchy " + " ".join(str(file) for file in sources) + f" --top {TOP}")
        lines.append(f"hierarchy -top {TOP}")
        lines.append(f"tee -q -o {listing} ls")
        script = Path(work) / "modules.ys"
        script.write_text("\n".join(lines) + "\n")
        try:
            result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("yosys not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"yosys timed out after {timeout} s")
        if result.returncode != 0 or not listing.is_file():
            tail = " | ".join(result.stdout.strip().splitlines()[-3:])
            raise CheckError(f"yosys failed: {tail}")
        names = set()
        for line in listing.read_text().splitlines()[1:]:
            if line.strip():
                names.add(line.strip().split("$")[0])
    if TOP not in names:
        raise CheckError(f"the hierarchy has no {TOP}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", help="folder of the RTL sources")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the yosys run")
    arguments = parser.parse_args()

    try:
        sources = sorted(Path(arguments.rtl).glob("*.sv"))
        if not sources:
            raise CheckError(f"no .sv file in {arguments.rtl}")
        defined = defined_modules(sources)
        used = elaborated_modules(sources, arguments.timeout)
    except CheckError as error:
        print(f"FAIL {error}")
        print("check_rtl_modules: FAIL")
        return 1

    unused = sorted(name for name in defined if name not in used)
    for name in unused:
        print(f"FAIL module {name} ({defined[name]}) is not instantiated under {TOP}")
    print(f"modules: {len(defined)} defined in {len(sources)} files, {len(defined) - len(unused)} in the hierarchy")
    if unused:
        print(f"check_rtl_modules: FAIL, {len(unused)} modules unused")
        return 1
    print("check_rtl_modules: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
