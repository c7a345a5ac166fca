#!/usr/bin/env python3
# AES-GCM reference model

import argparse
import sys

BLOCK_BYTES = 16
KEY_ROUNDS = {16: 10, 24: 12, 32: 14}
IV_BYTES = 12

# GCM reduction constant, x^128 = 1 + x + x^2 + x^7 with bit 0 on the left
GCM_R = 0xE1 << 120


# Field arithmetic in GF(2^8)

def xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def byte_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = xtime(a)
        b >>= 1
    return product


def _build_sbox():
    # Derive the S-box from the inverse and the affine map instead of typing 256 entries.
    sbox = []
    for value in range(256):
        inverse = 0
        if value:
            inverse = next(c for c in range(1, 256) if byte_multiply(value, c) == 1)
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result)
    return bytes(sbox)


SBOX = _build_sbox()


# Key expansion

def _check_key(key):
    if len(key) not in KEY_ROUNDS:
        raise ValueError(f"AES key must be 16, 24 or 32 bytes, got {len(key)}")


def expand_key(key):
    _check_key(key)
    key_words = len(key) // 4
    rounds = KEY_ROUNDS[len(key)]
    words = [list(key[4 * i:4 * i + 4]) for i in range(key_words)]
    round_constant = 1

    for i in range(key_words, 4 * (rounds + 1)):
        word = list(words[i - 1])
        if i % key_words == 0:
            word = word[1:] + word[:1]
            word = [SBOX[b] for b in word]
            word[0] ^= round_constant
            round_constant = xtime(round_constant)
        elif key_words > 6 and i % key_words == 4:
            word = [SBOX[b] for b in word]
        words.append([a ^ b for a, b in zip(words[i - key_words], word)])

    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(rounds + 1)]


# Cipher

def _sub_bytes(state):
    return [SBOX[b] for b in state]


def _shift_rows(state):
    # State is column-major, so byte (row, column) sits at 4 * column + row.
    return [state[4 * ((column + row) % 4) + row] for column in range(4) for row in range(4)]


def _mix_columns(state):
    mixed = []
    for column in range(4):
        a0, a1, a2, a3 = state[4 * column:4 * column + 4]
        mixed += [
            xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3,
            a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
            a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
            xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3),
        ]
    return mixed


def _add_round_key(state, round_key):
    return [a ^ b for a, b in zip(state, round_key)]


def encrypt_with_round_keys(round_keys, block):
    if len(block) != BLOCK_BYTES:
        raise ValueError(f"AES block must be 16 bytes, got {len(block)}")
    state = _add_round_key(list(block), round_keys[0])
    for round_key in round_keys[1:-1]:
        state = _add_round_key(_mix_columns(_shift_rows(_sub_bytes(state))), round_key)
    state = _add_round_key(_shift_rows(_sub_bytes(state)), round_keys[-1])
    return bytes(state)


def aes_encrypt_block(key, block):
    return encrypt_with_round_keys(expand_key(key), block)


# GHASH

def gf_multiply(x, y):
    product = 0
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= y
        y = (y >> 1) ^ GCM_R if y & 1 else y >> 1
    return product


def _blocks(data):
    for start in range(0, len(data), BLOCK_BYTES):
        yield data[start:start + BLOCK_BYTES].ljust(BLOCK_BYTES, b"\0")


def ghash(h, aad, ciphertext):
    if len(h) != BLOCK_BYTES:
        raise ValueError(f"hash subkey must be 16 bytes, got {len(h)}")
    subkey = int.from_bytes(h, "big")
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")

    digest = 0
    for block in [*_blocks(aad), *_blocks(ciphertext), lengths]:
        digest = gf_multiply(digest ^ int.from_bytes(block, "big"), subkey)
    return digest.to_bytes(BLOCK_BYTES, "big")


# Counter mode and tag

def _check_iv(iv):
    if len(iv) != IV_BYTES:
        raise ValueError(f"GCM IV must be 12 bytes in this model, got {len(iv)}")


def _counter_block(iv, count):
    return iv + (count & 0xFFFFFFFF).to_bytes(4, "big")


def _ctr(round_keys, iv, data):
    output = bytearray()
    for index, start in enumerate(range(0, len(data), BLOCK_BYTES)):
        stream = encrypt_with_round_keys(round_keys, _counter_block(iv, index + 2))
        chunk = data[start:start + BLOCK_BYTES]
        output += bytes(a ^ b for a, b in zip(chunk, stream))
    return bytes(output)


def _tag(round_keys, iv, aad, ciphertext):
    h = encrypt_with_round_keys(round_keys, bytes(BLOCK_BYTES))
    mask = encrypt_with_round_keys(round_keys, _counter_block(iv, 1))
    return bytes(a ^ b for a, b in zip(ghash(h, aad, ciphertext), mask))


def gcm_encrypt(key, iv, aad, plaintext):
    _check_iv(iv)
    round_keys = expand_key(key)
    ciphertext = _ctr(round_keys, iv, plaintext)
    return ciphertext, _tag(round_keys, iv, aad, ciphertext)


def gcm_decrypt(key, iv, aad, ciphertext, tag):
    _check_iv(iv)
    round_keys = expand_key(key)
    if len(tag) != BLOCK_BYTES:
        raise ValueError(f"GCM tag must be 16 bytes, got {len(tag)}")

    # Compare every byte before deciding so that the check does not stop at the first mismatch.
    expected = _tag(round_keys, iv, aad, ciphertext)
    difference = 0
    for a, b in zip(expected, tag):
        difference |= a ^ b
    if difference:
        raise ValueError("GCM tag mismatch")
    return _ctr(round_keys, iv, ciphertext)


# Command line

def _hex(text):
    try:
        return bytes.fromhex(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a hex string: {text!r}") from None


def main(argv=None):
    parser = argparse.ArgumentParser(description="AES-GCM reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    encrypt = commands.add_parser("encrypt", help="print ciphertext and tag")
    decrypt = commands.add_parser("decrypt", help="check the tag and print plaintext")
    block = commands.add_parser("block", help="encrypt one AES block")
    for command in (encrypt, decrypt, block):
        command.add_argument("--key", type=_hex, required=True)
    for command in (encrypt, decrypt):
        command.add_argument("--iv", type=_hex, required=True)
        command.add_argument("--aad", type=_hex, default=b"")
    encrypt.add_argument("--plaintext", type=_hex, default=b"")
    decrypt.add_argument("--ciphertext", type=_hex, default=b"")
    decrypt.add_argument("--tag", type=_hex, required=True)
    block.add_argument("--block", type=_hex, required=True)
    arguments = parser.parse_args(argv)

    try:
        if arguments.command == "encrypt":
            ciphertext, tag = gcm_encrypt(arguments.key, arguments.iv, arguments.aad,
                                          arguments.plaintext)
            print(f"ciphertext {ciphertext.hex()}")
            print(f"tag {tag.hex()}")
        elif arguments.command == "decrypt":
            plaintext = gcm_decrypt(arguments.key, arguments.iv, arguments.aad,
                                    arguments.ciphertext, arguments.tag)
            print(f"plaintext {plaintext.hex()}")
        else:
            print(aes_encrypt_block(arguments.key, arguments.block).hex())
    except ValueError as error:
        print(f"aes_gcm_model: error: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
