import hashlib
import sys
from pathlib import Path

# Writes the digest of a stage's input files and settings to the stamp file,
# and leaves the file untouched while the digest stays the same, so make
# follows content instead of dates.
stamp = Path(sys.argv[1])
digest = hashlib.sha256()
lines = []
for item in sys.argv[2:]:
    if item.startswith("--value="):
        value = item[len("--value="):]
        digest.update(value.encode())
        lines.append(f"{hashlib.sha256(value.encode()).hexdigest()}  (settings)")
        continue
    path = Path(item)
    if not path.is_file():
        sys.exit(f"stamp: input {item} is missing")
    file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
    digest.update(file_digest.encode())
    lines.append(f"{file_digest}  {item}")
text = f"{digest.hexdigest()}  total\n" + "\n".join(lines) + "\n"
if not stamp.is_file() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
