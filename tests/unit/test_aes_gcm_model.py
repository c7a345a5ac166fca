# AES-GCM reference model

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

MODEL_PATH = (Path(__file__).resolve().parents[1] / "cases" / "aes_gcm" / "model"
              / "aes_gcm_model.py")

_spec = importlib.util.spec_from_file_location("aes_gcm_model", MODEL_PATH)
model = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(model)


def unhex(text):
    return bytes.fromhex("".join(text.split()))


# FIPS 197, Advanced Encryption Standard (AES), Appendix A.1 (expansion of a 128-bit key)
# and Appendix B (cipher example), both with this key
EXAMPLE_KEY = "2b7e1516 28aed2a6 abf71588 09cf4f3c"
EXAMPLE_ROUND_KEYS = {
    0: "2b7e1516 28aed2a6 abf71588 09cf4f3c",
    1: "a0fafe17 88542cb1 23a33939 2a6c7605",
    10: "d014f9a8 c9ee2589 e13f0cc8 b6630ca6",
}
EXAMPLE_PLAINTEXT = "3243f6a8 885a308d 313198a2 e0370734"
EXAMPLE_CIPHERTEXT = "3925841d 02dc09fb dc118597 196a0b32"

# FIPS 197, Advanced Encryption Standard (AES), Appendix C (example vectors)
APPENDIX_C_PLAINTEXT = "00112233445566778899aabbccddeeff"
APPENDIX_C = {
    "C.1 AES-128": ("000102030405060708090a0b0c0d0e0f",
                    "69c4e0d86a7b0430d8cdb78070b4c55a"),
    "C.2 AES-192": ("000102030405060708090a0b0c0d0e0f1011121314151617",
                    "dda97ca4864cdfe06eaf70a0ec0d7191"),
    "C.3 AES-256": ("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f",
                    "8ea2b7ca516745bfeafc49904b496089"),
}

# The Galois/Counter Mode of Operation (GCM), McGrew and Viega, Appendix B (test vectors)
GCM_KEY = "feffe9928665731c6d6a8f9467308308"
GCM_IV = "cafebabefacedbaddecaf888"
GCM_AAD = "feedfacedeadbeeffeedfacedeadbeefabaddad2"
GCM_PLAINTEXT = """
    d9313225f88406e5a55909c5aff5269a 86a7a9531534f7da2e4c303d8a318a72
    1c3c0c95956809532fcf0e2449a6b525 b16aedf5aa0de657ba637b391aafd255"""
GCM_CIPHERTEXT_128 = """
    42831ec2217774244b7221b784d0d49c e3aa212f2c02a4e035c17e2329aca12e
    21d514b25466931c7d8f6a5aac84aa05 1ba30b396a0aac973d58e091473f5985"""
GCM_CIPHERTEXT_256 = """
    522dc1f099567d07f47f37a32a84427d 643a8cdcbfe5c0c97598a2bd2555d1aa
    8cb08e48590dbb3da7b08b1056828838 c5f61e6393ba7a0abcc9f662898015ad"""

# Name, key, iv, aad, plaintext, ciphertext, tag
GCM_CASES = [
    ("case 1", "00" * 16, "00" * 12, "", "", "",
     "58e2fccefa7e3061367f1d57a4e7455a"),
    ("case 2", "00" * 16, "00" * 12, "", "00" * 16, "0388dace60b6a392f328c2b971b2fe78",
     "ab6e47d42cec13bdf53a67b21257bddf"),
    ("case 3", GCM_KEY, GCM_IV, "", GCM_PLAINTEXT, GCM_CIPHERTEXT_128,
     "4d5c2af327cd64a62cf35abd2ba6fab4"),
    ("case 4", GCM_KEY, GCM_IV, GCM_AAD, GCM_PLAINTEXT[:-8], GCM_CIPHERTEXT_128[:-8],
     "5bc94fbc3221a5db94fae95ae7121a47"),
    ("case 13", "00" * 32, "00" * 12, "", "", "",
     "530f8afbc74536b9a963b4f1c4cb738b"),
    ("case 14", "00" * 32, "00" * 12, "", "00" * 16, "cea7403d4d606b6e074ec5d3baf39d18",
     "d0d1c8a799996bf0265b98b5d48ab919"),
    ("case 15", GCM_KEY * 2, GCM_IV, "", GCM_PLAINTEXT, GCM_CIPHERTEXT_256,
     "b094dac5d93471bdec1a502270e3cc6c"),
    ("case 16", GCM_KEY * 2, GCM_IV, GCM_AAD, GCM_PLAINTEXT[:-8], GCM_CIPHERTEXT_256[:-8],
     "76fc6ece0f4e1768cddf8853bb2d551b"),
]

# Hash subkeys and GHASH outputs from the same appendix
GCM_SUBKEYS = [
    ("case 1", "00" * 16, "66e94bd4ef8a2c3b884cfa59ca342b2e"),
    ("case 3", GCM_KEY, "b83b533708bf535d0aa6e52980d53b78"),
    ("case 13", "00" * 32, "dc95c078a2408989ad48a21492842087"),
]
GCM_GHASH = [
    ("case 2", "66e94bd4ef8a2c3b884cfa59ca342b2e", "", "0388dace60b6a392f328c2b971b2fe78",
     "f38cbb1ad69223dcc3457ae5b6b0f885"),
    ("case 3", "b83b533708bf535d0aa6e52980d53b78", "", GCM_CIPHERTEXT_128,
     "7f1b32b81b820d02614f8895ac1d4eac"),
]

GCM_ONE = 1 << 127


def gcm_case_ids(cases):
    return [case[0] for case in cases]


# AES block cipher

@pytest.mark.parametrize("round_index", sorted(EXAMPLE_ROUND_KEYS))
def test_expand_key_appendix_a1(round_index):
    round_keys = model.expand_key(unhex(EXAMPLE_KEY))
    print(f"round key {round_index}: {round_keys[round_index].hex()}")
    assert len(round_keys) == 11
    assert round_keys[round_index] == unhex(EXAMPLE_ROUND_KEYS[round_index])


@pytest.mark.parametrize("key_bytes, rounds", [(16, 10), (24, 12), (32, 14)])
def test_expand_key_counts_round_keys(key_bytes, rounds):
    round_keys = model.expand_key(bytes(range(key_bytes)))
    assert len(round_keys) == rounds + 1
    assert all(len(round_key) == 16 for round_key in round_keys)
    assert b"".join(round_keys)[:key_bytes] == bytes(range(key_bytes))


def test_cipher_appendix_b():
    ciphertext = model.aes_encrypt_block(unhex(EXAMPLE_KEY), unhex(EXAMPLE_PLAINTEXT))
    print(f"Appendix B: {ciphertext.hex()}")
    assert ciphertext == unhex(EXAMPLE_CIPHERTEXT)


@pytest.mark.parametrize("name", sorted(APPENDIX_C))
def test_cipher_appendix_c(name):
    key, expected = APPENDIX_C[name]
    ciphertext = model.aes_encrypt_block(unhex(key), unhex(APPENDIX_C_PLAINTEXT))
    print(f"{name}: {ciphertext.hex()}")
    assert ciphertext == unhex(expected)


@pytest.mark.parametrize("key_bytes", [0, 8, 15, 17, 31, 33, 64])
def test_wrong_key_length_raises(key_bytes):
    with pytest.raises(ValueError, match="16, 24 or 32 bytes"):
        model.aes_encrypt_block(bytes(key_bytes), bytes(16))
    with pytest.raises(ValueError, match="16, 24 or 32 bytes"):
        model.gcm_encrypt(bytes(key_bytes), bytes(12), b"", b"")


def test_wrong_block_length_raises():
    with pytest.raises(ValueError, match="block must be 16 bytes"):
        model.aes_encrypt_block(bytes(16), bytes(15))


# GF(2^128) multiply

def test_gf_multiply_by_one():
    value = int("66e94bd4ef8a2c3b884cfa59ca342b2e", 16)
    assert model.gf_multiply(value, GCM_ONE) == value
    assert model.gf_multiply(GCM_ONE, value) == value


def test_gf_multiply_reduces_x128():
    # Multiply x^127 by x, which is 1 + x + x^2 + x^7 after reduction.
    assert model.gf_multiply(1, GCM_ONE >> 1) == 0xE1 << 120


def test_gf_multiply_commutes():
    x = int("b83b533708bf535d0aa6e52980d53b78", 16)
    y = int("7f1b32b81b820d02614f8895ac1d4eac", 16)
    assert model.gf_multiply(x, y) == model.gf_multiply(y, x)
    assert model.gf_multiply(x, y) != 0


# GHASH and hash subkey

@pytest.mark.parametrize("name, key, subkey", GCM_SUBKEYS, ids=gcm_case_ids(GCM_SUBKEYS))
def test_hash_subkey(name, key, subkey):
    h = model.aes_encrypt_block(unhex(key), bytes(16))
    print(f"{name} H: {h.hex()}")
    assert h == unhex(subkey)


@pytest.mark.parametrize("name, subkey, aad, ciphertext, expected", GCM_GHASH,
                         ids=gcm_case_ids(GCM_GHASH))
def test_ghash(name, subkey, aad, ciphertext, expected):
    digest = model.ghash(unhex(subkey), unhex(aad), unhex(ciphertext))
    print(f"{name} GHASH: {digest.hex()}")
    assert digest == unhex(expected)


# GCM encrypt and decrypt

@pytest.mark.parametrize("name, key, iv, aad, plaintext, ciphertext, tag", GCM_CASES,
                         ids=gcm_case_ids(GCM_CASES))
def test_gcm_encrypt(name, key, iv, aad, plaintext, ciphertext, tag):
    result, result_tag = model.gcm_encrypt(unhex(key), unhex(iv), unhex(aad), unhex(plaintext))
    print(f"{name}: {len(result)} bytes, tag {result_tag.hex()}")
    assert result == unhex(ciphertext)
    assert result_tag == unhex(tag)


@pytest.mark.parametrize("name, key, iv, aad, plaintext, ciphertext, tag", GCM_CASES,
                         ids=gcm_case_ids(GCM_CASES))
def test_gcm_decrypt(name, key, iv, aad, plaintext, ciphertext, tag):
    result = model.gcm_decrypt(unhex(key), unhex(iv), unhex(aad), unhex(ciphertext), unhex(tag))
    print(f"{name}: decrypted {len(result)} bytes")
    assert result == unhex(plaintext)


@pytest.mark.parametrize("bit", [0, 7, 64, 127])
def test_flipped_tag_bit_raises(bit):
    name, key, iv, aad, _, ciphertext, tag = GCM_CASES[3]
    bad_tag = bytearray(unhex(tag))
    bad_tag[bit // 8] ^= 0x80 >> (bit % 8)
    print(f"{name}: tag bit {bit} flipped")
    with pytest.raises(ValueError, match="tag mismatch"):
        model.gcm_decrypt(unhex(key), unhex(iv), unhex(aad), unhex(ciphertext), bytes(bad_tag))


def test_flipped_ciphertext_or_aad_bit_raises():
    _, key, iv, aad, _, ciphertext, tag = GCM_CASES[7]
    bad_ciphertext = bytearray(unhex(ciphertext))
    bad_ciphertext[-1] ^= 1
    bad_aad = bytearray(unhex(aad))
    bad_aad[0] ^= 0x80
    with pytest.raises(ValueError, match="tag mismatch"):
        model.gcm_decrypt(unhex(key), unhex(iv), unhex(aad), bytes(bad_ciphertext), unhex(tag))
    with pytest.raises(ValueError, match="tag mismatch"):
        model.gcm_decrypt(unhex(key), unhex(iv), bytes(bad_aad), unhex(ciphertext), unhex(tag))


@pytest.mark.parametrize("iv_bytes", [0, 8, 11, 13, 16])
def test_wrong_iv_length_raises(iv_bytes):
    with pytest.raises(ValueError, match="IV must be 12 bytes"):
        model.gcm_encrypt(bytes(16), bytes(iv_bytes), b"", b"")
    with pytest.raises(ValueError, match="IV must be 12 bytes"):
        model.gcm_decrypt(bytes(16), bytes(iv_bytes), b"", b"", bytes(16))


def test_short_tag_raises():
    with pytest.raises(ValueError, match="tag must be 16 bytes"):
        model.gcm_decrypt(bytes(16), bytes(12), b"", b"", bytes(12))


# Command line

def run_model(*args):
    completed = subprocess.run([sys.executable, str(MODEL_PATH), *args],
                               capture_output=True, text=True, timeout=60)
    print(f"aes_gcm_model {' '.join(args)}: exit {completed.returncode}")
    return completed


def test_cli_encrypt_case_4():
    _, key, iv, aad, plaintext, ciphertext, tag = GCM_CASES[3]
    completed = run_model("encrypt", "--key", key, "--iv", iv, "--aad", aad,
                          "--plaintext", "".join(plaintext.split()))
    assert completed.returncode == 0, completed.stderr
    assert completed.stdout.split() == ["ciphertext", unhex(ciphertext).hex(), "tag", tag]


def test_cli_decrypt_rejects_bad_tag():
    _, key, iv, aad, _, ciphertext, tag = GCM_CASES[3]
    bad_tag = ("0" if tag[0] != "0" else "1") + tag[1:]
    completed = run_model("decrypt", "--key", key, "--iv", iv, "--aad", aad,
                          "--ciphertext", unhex(ciphertext).hex(), "--tag", bad_tag)
    assert completed.returncode == 2
    assert "tag mismatch" in completed.stderr
    assert completed.stdout == ""


def test_cli_rejects_wrong_key_length():
    completed = run_model("encrypt", "--key", "00" * 15, "--iv", "00" * 12)
    assert completed.returncode == 2
    assert "16, 24 or 32 bytes" in completed.stderr
