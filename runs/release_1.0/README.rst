Release 1.0 reference
=====================

Release 1.0 is commit 8c19f12. Its top is rebuilt from this checkout as the
start of the release 1.1 ECO, and these files are what the rebuilt start is
compared with (``make base-compare``).

``MANIFEST.tsv`` is the hand-off manifest of release 1.0, written by
``scripts/handoff.py manifest`` (``make handoff``) on a clean checkout of
8c19f12 after its whole sign-off. It gives the size and SHA-256 of every view.

``spef_body.sha256`` holds the SHA-256 of the same run's sign-off extractions
with the ``*DATE`` line left out, made by ``grep -v '^\*DATE' FILE | sha256sum``
on the files whose full hashes the manifest gives. A new extraction differs
from the released one in that line alone when the layout is the same.
