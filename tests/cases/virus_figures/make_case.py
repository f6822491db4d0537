import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import gen_cases  # noqa: E402


def write_case(folder, gap=0):
    """The workload case with gap idle cycles before every group but the first."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    program = gen_cases.workload_program()
    for group in program.groups[1:]:
        group["gap"] = gap
    program.write(str(folder))
    return folder
