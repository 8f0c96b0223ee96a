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
