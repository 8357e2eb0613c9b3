89cd252ea9a01c0e686c719bb4c6c536a7243a8726f347e785b4c68c49459469  cavity/final.def
17a2df90a6fba9009c1a9d959e45debfcf023514194f2a5a76779e42da5cf8b7  cavity/final.v
5f1ceb0dcc56e88375bc57f2a7006f19d60706a253372beb2a38a28408992ba6  anhinga/final.def
26787261dd9cf4e9dc6fe68de5a9dae8d15b43a0c533501c8ef556e3c9e78f03  anhinga/final.v
