# -----------------------------------------------------------------------------
# check_docs.py
# Parse check of the reStructuredText documents
# -----------------------------------------------------------------------------

import sys

import docutils.core
import docutils.utils

failed = 0
for path in sys.argv[1:]:
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_doctree(
            text,
            source_path=path,
            settings_overrides={"halt_level": 2, "report_level": 2, "warning_stream": sys.stderr},
        )
    except docutils.utils.SystemMessage as message:
        print(f"{path}: FAIL {message}")
        failed += 1
        continue
    print(f"{path}: PASS")

if not sys.argv[1:]:
    print("check_docs: FAIL no documents given")
    sys.exit(1)
print(f"check_docs: {len(sys.argv) - 1 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
