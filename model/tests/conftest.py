"""Test setup"""

import sys
from pathlib import Path

# Import the model from this checkout
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
