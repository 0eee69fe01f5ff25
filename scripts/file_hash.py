# =============================================================================
# file_hash.py  SHA-256 of a file, for generated files' headers
# =============================================================================
import hashlib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()
