"""gcd_outer unit bench, run through run.sh."""

import os
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))


def test_gcd_outer_levels(tmp_path):
    environment = dict(os.environ, OUTER_UNIT_WORK=str(tmp_path))
    result = subprocess.run(["bash", os.path.join(HERE, "run.sh")], env=environment,
                            capture_output=True, text=True, timeout=900)
    print(result.stdout[-4000:])
    print(result.stderr[-4000:])
    assert result.returncode == 0
    assert " passed, 0 failed" in result.stdout
