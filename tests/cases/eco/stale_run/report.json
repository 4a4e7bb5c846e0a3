{"verdict": "PARTIAL", "inputs": {"build/borage_ppu/final.def": "0000000000000000000000000000000000000000000000000000000000000000"}}
