import os
import re
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)

import handoff  # noqa: E402

HANDOFF_DIR = os.environ.get("HANDOFF_DIR", "")


def check_only(folder):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "handoff.py"), str(folder), "--check-only"],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def test_empty_views_fail(tmp_path):
    # every view empty, the MBIST description missing and the layout not a GDS
    for name, file in handoff.views().items():
        if name != "mbist":
            (tmp_path / file).write_text("")
    (tmp_path / handoff.views()["gds"]).write_text("not a layout\n")
    code, output = check_only(tmp_path)
    assert code == 1
    for name, file in handoff.views().items():
        if name not in ("gds", "mbist"):
            assert f"handoff: FAIL {name}: {file} is empty" in output
    assert "handoff: FAIL mbist: mbist.rst is missing" in output
    assert re.search(r"^handoff: FAIL gds: \S+ exited with 1$", output, re.M)
    assert "handoff: FAIL spef slow with sdc func: not run, geneseo_trk.v is empty" in output


# a copy of the hand-off with one view changed
def damaged_copy(folder, name, change):
    for view, file in handoff.views().items():
        if view != name:
            os.symlink(os.path.join(HANDOFF_DIR, file), folder / file)
    file = handoff.views()[name]
    with open(os.path.join(HANDOFF_DIR, file)) as source, open(folder / file, "w") as target:
        change(source, target)


# drops the parasitics of the first net that joins more than two pins
def drop_one_net(source, target):
    section = []
    dropped = None
    for line in source:
        if line.startswith("*D_NET") or section:
            section.append(line)
            if line.startswith("*END"):
                pins = sum(1 for entry in section if entry.startswith(("*I ", "*P ")))
                if dropped is None and pins > 2:
                    dropped = section[0].split()[1]
                else:
                    target.writelines(section)
                section = []
            continue
        target.write(line)
    assert dropped, "no net with more than two pins"


@pytest.mark.gate
def test_net_without_parasitics_fails(tmp_path):
    assert os.path.isdir(HANDOFF_DIR), f"HANDOFF_DIR names no hand-off folder: '{HANDOFF_DIR}'"
    damaged_copy(tmp_path, "spef slow", drop_one_net)
    code, output = check_only(tmp_path)
    assert code == 1
    for mode in handoff.MODES:
        assert re.search(rf"^handoff: FAIL spef slow with sdc {mode}: unannotated net of \S+$", output, re.M)
        assert f"handoff: FAIL spef slow with sdc {mode}: 1 nets unannotated, 0 partially" in output
    assert "handoff: FAIL spef fast" not in output


def test_revision_views_take_their_own_names(monkeypatch):
    base = set(handoff.views().values())
    monkeypatch.setattr(handoff, "VIEW_NAME", "geneseo_trk_rev2")
    revision = set(handoff.views().values())
    assert len(revision) == len(base)
    assert not base & revision
    assert all(name.startswith("geneseo_trk_rev2") for name in revision)
