# Metal revision 1 of release 1.3 at the top, with no other edit

# metal revision
revision metal 1
