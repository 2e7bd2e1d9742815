import io
import sys

import docutils.core
import docutils.utils

failed = 0
for path in sys.argv[1:]:
    with open(path, encoding="utf-8") as handle:
        source = handle.read()

    # Any warning stops the parse, so a malformed table fails the check
    try:
        docutils.core.publish_doctree(
            source,
            source_path=path,
            settings_overrides={"halt_level": 2, "report_level": 2, "warning_stream": io.StringIO()},
        )
        print(f"doc-check: {path} built without warnings")
    except docutils.utils.SystemMessage as message:
        print(f"doc-check: {path} failed: {message}".splitlines()[0])
        failed += 1

if not sys.argv[1:]:
    print("doc-check: no documents given")
    failed = 1
sys.exit(1 if failed else 0)
