import hashlib
import sys
from pathlib import Path

stamp = Path(sys.argv[1])
digest = hashlib.sha256()
for argument in sys.argv[2:]:
    digest.update(argument.encode() + b"\0")
    path = Path(argument)
    if path.is_file():
        digest.update(path.read_bytes())
    elif not argument.startswith("--"):
        sys.exit(f"stamp: missing input {argument}")
text = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != text:
    stamp.write_text(text)
