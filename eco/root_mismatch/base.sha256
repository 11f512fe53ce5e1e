46f5d2061443a032aebc78bbf44b8d0ab4d20d921a79d03534f12e3a774dcb0f  6_final.v
8717f8a648e4d572a8fd8edf51628151deb4c2c67a4f6d193f1daafffde52158  6_final.gds
