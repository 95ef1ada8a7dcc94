rtl-mutants-3
=============

The bench gained two checks of the victim choice as the specification states it: the fifth key of a full set waits and then takes the first key's way, and an insert whose SRAM write is done no longer counts as pending (949b586). ``ddu_bank`` then caught 27 of 30 mutants and passed its bar, ``ddu_top`` 28 of 30. The bank's three survivors are a handle bit above 2^19 that no short run reaches, an unused meta bit, and a term of the replay ring that changes only its timing.
