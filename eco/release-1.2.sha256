2a59e3ae1ca7561e16dbe94075eeeaf384d43bac491b984d8378e92ca9eea54b  cavity/final.def
1cf3927c9924c286152bd4b70a586ff0544deaa2cb5a8eee99a319a1806b4f46  cavity/final.v
32504b8a62204d8169061a32fb15cfd1ca430a311f78f070721d842bc5ac20c3  anhinga/final.def
b4b80bb65a2369bc26ea7611cad4f8c8db0dc4a97bd8b72307848446a801204b  anhinga/final.v
