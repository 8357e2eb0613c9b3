# Trial of the metal-only change on release 1.2

# metal revision
revision metal 1
