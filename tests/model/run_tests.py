#!/usr/bin/env python3
# =============================================================================
# run_tests.py
# Runs the reference model tests
# =============================================================================

import sys
import unittest
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here))

suite = unittest.defaultTestLoader.discover(str(here), pattern="test_*.py", top_level_dir=str(here))
result = unittest.TextTestRunner(verbosity=1).run(suite)

failed = len(result.failures) + len(result.errors)
passed = result.testsRun - failed - len(result.skipped)
print(f"model: {passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and result.testsRun else 1)
