import importlib.util
import sys
import types

import pytest

from odb_tools import PLACED, ROOT, openroad_python


@pytest.fixture(scope="session")
def small_block(tmp_path_factory):
    folder = tmp_path_factory.mktemp("small")
    made = openroad_python(ROOT / "tests/small_block.py", folder)
    assert made.returncode == 0 and (folder / "small.odb").exists(), made.stdout + made.stderr
    return folder


@pytest.fixture(scope="session")
def placed():
    if not PLACED.exists():
        pytest.fail(f"{PLACED} is missing: run make global_place first")
    return PLACED


@pytest.fixture(scope="session")
def eco_map():
    # The mapping runs inside OpenROAD's Python; its odb import is not needed here.
    sys.modules.setdefault("odb", types.ModuleType("odb"))
    spec = importlib.util.spec_from_file_location("eco_map", ROOT / "flow/scripts/eco_map.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module
