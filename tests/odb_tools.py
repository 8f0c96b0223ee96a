import pathlib
import subprocess
import textwrap

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLACED = ROOT / "build/flow/results/ihp-sg13g2/westerly_trs/base/3_3_place_gp.odb"

EDIT_START = """
    import sys
    import odb
    source, target = sys.argv[-2:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
"""


def openroad_python(script, *arguments, timeout=600):
    return subprocess.run(
        ["openroad", "-python", "-no_splash", "-exit", str(script), "--", *map(str, arguments)],
        cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def edit_database(source, target, *steps):
    """Write a copy of a database after the given odb steps, which see db, block and dbu."""
    editor = target.with_suffix(".py")
    text = "".join(textwrap.dedent(step) for step in (EDIT_START,) + steps)
    editor.write_text(text + "\nodb.write_db(db, target)\n")
    made = openroad_python(editor, source, target)
    assert made.returncode == 0 and target.exists(), made.stdout + made.stderr
    return target
