# ============================================================================
# conftest.py    Puts the model beside these tests first on the path
# ============================================================================

import os
import sys

# pytest may run from another root, such as the project's beside a patched
# copy, so the package next to these tests must win over that root's model
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
