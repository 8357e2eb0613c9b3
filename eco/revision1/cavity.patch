# Metal revision 1 of release 1.3 in the partition, with no other edit

# metal revision
revision metal 1
