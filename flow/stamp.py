import hashlib
import sys
from pathlib import Path

stamp = Path(sys.argv[1])
digest = hashlib.sha256()
for argument in sys.argv[2:]:
    digest.update(argument.encode() + b"\0")
    if argument.startswith("--"):
        # a setting's value, which may be longer than a file name can be
        continue
    path = Path(argument)
    if path.is_file():
        content = path.read_bytes()
        if path.suffix == ".spef":
            # a SPEF's *DATE line is the time of its writing, not its content: without this, a sign-off
            # run again on the same database would give the ECO stages that read its parasitics new
            # stamps and rebuild both ECOs
            content = b"".join(line for line in content.splitlines(keepends=True) if not line.startswith(b"*DATE "))
        digest.update(content)
    else:
        sys.exit(f"stamp: missing input {argument}")
text = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != text:
    stamp.write_text(text)
