"""The floorplan check fails on a row partition whose LLR banks and pins are on the wrong side."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Banks 20 um off the west edge, unmirrored so that their pins face west,
# with no keep-out, and a fill port on the west edge.
BUILD = """
import sys, odb
lef = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_lef(db, f"{lef}/asap7_tech_1x_201209.lef")
odb.read_lef(db, f"{lef}/asap7sc7p5t_28_L_1x_220121a.lef")
odb.read_lef(db, f"{lef}/fakeram_256x64.lef")
chip = odb.dbChip.create(db, db.getTech())
block = odb.dbBlock.create(chip, "gcd_row")
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 84 * dbu, int(176.85 * dbu)))
block.setCoreArea(odb.Rect(int(0.54 * dbu), int(0.54 * dbu), int(83.43 * dbu), int(176.31 * dbu)))
site = next(lib.findSite("asap7sc7p5t") for lib in db.getLibs() if lib.findSite("asap7sc7p5t"))
for row in range(651):
    odb.dbRow_create(block, f"row{row}", site, int(0.54 * dbu), int((0.54 + 0.27 * row) * dbu),
                     "R0" if row % 2 == 0 else "MX", "HORIZONTAL", 1535, int(0.054 * dbu))
for number, y in enumerate((134.0, 92.0)):
    bank = odb.dbInst_create(block, db.findMaster("fakeram_256x64"), f"u_store/u_bank{number}/u_macro")
    bank.setOrient("R0")
    bank.setLocation(20 * dbu, int(y * dbu))
    bank.setPlacementStatus("FIRM")
net = odb.dbNet_create(block, "llr_valid")
port = odb.dbBTerm_create(net, "llr_valid")
port.setIoType("INPUT")
pin = odb.dbBPin_create(port)
pin.setPlacementStatus("PLACED")
odb.dbBox_create(pin, db.getTech().findLayer("M4"), 0, 100 * dbu, 100, 100 * dbu + 24)
odb.write_db(db, sys.argv[2])
"""


def test_misplaced_banks_fail(tmp_path):
    builder = tmp_path / "build_bad_row.py"
    builder.write_text(BUILD)
    database = tmp_path / "bad_row.odb"
    subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(builder),
                    f"{FLOW_HOME}/platforms/asap7/lef", str(database)], check=True, capture_output=True)
    assert database.is_file()

    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_floorplan.py"), "gcd_row",
                             "--odb", str(database)], capture_output=True, text=True)
    print(result.stdout)
    failed = {line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL")}
    assert result.returncode == 1
    assert {"orientation", "keep-out", "pin", "scan", "utilization"} <= failed
    assert "FLOORPLAN FAIL" in result.stdout
