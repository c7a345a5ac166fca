#!/usr/bin/env python3
"""Write the AES-GCM bench's stimulus and expected values as a hex file."""

import argparse
import pathlib
import random
import sys

CASE = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(CASE / "model"))

import aes_gcm_model  # noqa: E402

KEYS = 3

# Key 0 with word 1 taken from key 1, for a key write cut by a core reset
SPLICED_WORD = 1

# (AAD bytes, text bytes): empty, whole blocks, partial last blocks, one byte
LENGTHS = [
    (0, 0), (0, 16), (16, 0), (20, 37), (13, 64), (0, 5), (48, 100), (1, 1),
    (32, 15), (7, 80), (64, 33), (0, 96), (15, 17), (16, 128), (3, 0), (0, 127),
]
RANDOM_MESSAGES = 16
MAX_BLOCKS = 8

# Messages that only the reset tests drive, after the regular ones
EXTRA_LENGTHS = [(0, 32)]


def blocks(data):
    return (len(data) + 15) // 16


def padded(data, generator):
    """Fill the last block past the data with random bytes, which the engine must ignore."""
    extra = (-len(data)) % 16
    return data + bytes(generator.randrange(256) for _ in range(extra))


def word(data):
    return data.hex().rjust(32, "0")


def build(key_bits, seed):
    generator = random.Random(seed)
    key_bytes = key_bits // 8
    keys = [bytes(generator.randrange(256) for _ in range(key_bytes)) for _ in range(KEYS)]
    spliced = 4 * SPLICED_WORD
    keys.append(keys[0][:spliced] + keys[1][spliced:spliced + 4] + keys[0][spliced + 4:])
    lengths = list(LENGTHS)
    for _ in range(RANDOM_MESSAGES):
        lengths.append((generator.randrange(16 * MAX_BLOCKS // 2 + 1),
                        generator.randrange(16 * MAX_BLOCKS + 1)))
    regular = len(lengths)
    lengths += EXTRA_LENGTHS

    words = [f"{len(keys):08x}{regular:08x}{key_bits:08x}{len(EXTRA_LENGTHS):08x}"]
    for key in keys:
        text = key.ljust(32, b"\0")
        words += [word(text[:16]), word(text[16:])]

    # Each message: header, AAD, text, then ciphertext and tag for every key
    records = []
    for aad_length, text_length in lengths:
        iv = bytes(generator.randrange(256) for _ in range(12))
        aad = bytes(generator.randrange(256) for _ in range(aad_length))
        plaintext = bytes(generator.randrange(256) for _ in range(text_length))
        record = [word(iv + aad_length.to_bytes(2, "big") + text_length.to_bytes(2, "big"))]
        padded_aad = padded(aad, generator)
        padded_text = padded(plaintext, generator)
        record += [word(padded_aad[i:i + 16]) for i in range(0, len(padded_aad), 16)]
        record += [word(padded_text[i:i + 16]) for i in range(0, len(padded_text), 16)]
        for key in keys:
            ciphertext, tag = aes_gcm_model.gcm_encrypt(key, iv, aad, plaintext)
            ciphertext = ciphertext.ljust(16 * blocks(ciphertext), b"\0")
            record += [word(ciphertext[i:i + 16]) for i in range(0, len(ciphertext), 16)]
            record.append(word(tag))
        records.append(record)

    table_start = len(words)
    offset = table_start + len(records)
    for record in records:
        words.append(f"{offset:032x}")
        offset += len(record)
    for record in records:
        words += record
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--key-bits", type=int, choices=[128, 256], required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    words = build(args.key_bits, args.seed)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(words) + "\n")
    print(f"wrote {len(words)} words to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
